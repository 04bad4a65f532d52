Outline of release 1.7 from the content
========================================

Release 1.7 sizes its outline from the content again, so the floorplan stage needed a growth factor that predicts the routed utilization.
We took it from release 1.5 as run 35 built it.
Its 12,594 um2 of synthesized cells became 13,771 um2 of routed cells in sign-off's figures, spares included, which is 9.35% more, and its 251 um2 of taps were 0.65% of the core outside the macros.
With these two figures the floorplan predicts 55.87% for release 1.5, and sign-off measured 55.87% on its final database.
The old factor of 1.10 with 0.5% of taps predicted 55.91%.

Run 36
------

Run 36 is ``make synth place THREADS=4`` of the working tree that became commit a5c3518, whose RTL is release 1.6's. The commit renamed one variable of the floorplan script, and its floorplan database came out byte for byte the same, so the later stages were not run again.
The floorplan stage printed::

    content: cells 12600 um2 synthesized, 13778 um2 expected routed, macros 16822 um2, core needed 55087 um2
    core 296.784 x 185.760 um (1.60:1), die 301.104 x 190.080 um (57234 um2), expected utilization 55.96%
    utilization 53.82% (cells 12600, taps 251, macros 16822 um2 over 55131 um2 of core)

That is one 0.432 um column narrower than release 1.5, and still above the die goal of 55,000 um2, as expected before the RTL's recovery.
The floorplan check against release 1.3's table failed on the outline and the pins, which have moved, and passed the pin order on all three edges::

    FAIL outline        die 0 0 301104 190080, core 2160 2160 298944 187920 (dbu), kept die {0 0 301536 190080} core {2160 2160 299376 187920}
    FAIL pins           276 signal pins against 276 kept, moved or missing: clk_core clk_scan {haddr[0]} {haddr[1]} {haddr[2]} {haddr[3]}, added:
    PASS pin_order      east 50, north 127, west 99

A table written from the run's own placed database by ``make outline-table`` into the build folder passed every verdict of the check.
``make outline-fault`` with that table floorplanned a core one column wider, which is release 1.5's outline, and the check rejected it on its outline and pins.
The table of release 1.7 itself is not written yet, because the RTL is not final, so ``make check-floorplan`` on this commit stops for want of ``tests/cases/outline_release_1_7.tsv``.

``make cts THREADS=4`` then built the trees of commit fcdda37 on run 36's placement, with no macro gated yet::

    core_clock: 437 gate leaves, 418 of them clones, 0 beside macros
    drive points, round 4: leaves clocked 331.3 to 355.1 ps, 18 made smaller

Its worst setup slack after the tree was +22.2 ps and its worst hold slack +5.0 ps in the flow's own timing, against +40.6 ps and +5.0 ps in run 35, whose leaves were clocked 330.0 to 352.3 ps.
In both runs the worst setup path is the same port path, from ``res_ready`` (450 ps of input delay) to ``u_detect.spare_data[10]`` of the result buffer, timed again in a scratch session with placement parasitics::

    run 36   required 1266.38  arrival 1253.41  slack 12.97
    run 35   required 1280.36  arrival 1239.69  slack 40.67

The capture clock came 14 ps earlier and the data 14 ps later. That points to the placement and tree at the result port rather than to the outline, whose east edge moved by 0.432 um, but it was not traced further.

Run 36a
-------

Run 36a places the same netlist in the outline that the floorplan gives 11,497 um2 of synthesized cells, the most that fits a die of 55,000 um2.
A scratch copy of the floorplan script in the build folder had its growth factor set to 0.9975 for this, and the grid and placement stages ran unchanged::

    core 291.600 x 181.440 um (1.61:1), die 295.920 x 185.760 um (54970 um2), expected utilization 55.99%

Its content is release 1.6's, so the placed utilization (57.05%) fails the check, and every other verdict passed.
The bands shrank by 0.3 to 1.4 um each, the cluster grid still gave 39 clusters of spares, and the reach stayed within its bounds.
The bump grid starts at (12.5, 12.5) um with a 25 um pitch, so the smaller die loses none of its bumps, and the grid stage wrote the same 201 VDD and 189 VSS feed points as signoff/lishui_acq.power.toml holds.

Run 36b
-------

Run 36b checks the clock tree with gated macros before the RTL has them.
A scratch script read run 36's placed database, put an ICGx2 in front of three macros' clock pins (fold 1 bank B, fold 2 bank A and one channel-response RAM), each first placed on its pin, and then ran ``flow/clock_trunk.tcl`` and legalization as the tree stage does::

    core_clock: 440 gate leaves, 418 of them clones, 3 beside macros

Each gate became an ICGx5 on the pin side of its macro, 2.27 to 2.31 um from the macro's edge, and the three macros lost their ``core_macro_leaf`` buffers while the seven others kept theirs.
A gated macro had the same stages from the controller as a free register, with the gate in place of the leaf buffer.
In the tree script's estimate at SS the gated channel-response RAM was clocked at 342.6 ps with 45.6 ps of slew, and the ungated one of the same column at 335.0 ps through its BUFx6f.
The two gated fold RAMs were clocked at 364.2 and 364.9 ps, 9 ps after the latest register leaf (355.1 ps), so the tree stage of release 1.7 must be judged on sign-off's clock report, not on this estimate.

=================================  ===========  ===========  ===========
figure                             run 35       run 36       run 36a
=================================  ===========  ===========  ===========
synthesized cells (um2)            12,594       12,600       12,600
core (um)                          297.216 x    296.784 x    291.600 x
                                   185.760      185.760      181.440
die (um2)                          57,316       57,234       54,970
expected utilization               55.91%       55.96%       55.99%
utilization, placed                54.67%       54.78%       57.05%
placed cells                       85,219       85,464       85,354
placed clk_core WNS at SS (ps)     +82.0        +85.8        +73.8
spare clusters                     39           39           39
spare reach, gates (um)            38.0         37.9         37.0
spare reach, clk_core flops (um)   37.6         37.0         36.1
spare reach, clk_adc flops (um)    112.0        63.8         114.9
spare reach, hclk flops (um)       97.9         86.0         88.7
=================================  ===========  ===========  ===========

Run 35's expected utilization is the old factor's, and its placed figures are from its own placed database.
None of these runs went past placement, so routed utilization, power and the clock report of gated macros are not measured yet.
