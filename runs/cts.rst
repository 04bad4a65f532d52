Scan stitching and clock trees
==============================

These runs took the placed block through scan stitching and the first clock trees.
Figures are from the flow's own timing at the slow and fast corners with placement-estimated parasitics and propagated clocks, not from sign-off.

Chains at placement (run 5)
---------------------------

Placement now stitches the 16 chains right after global placement.
All 13,808 scan flops are on a chain, in lengths of 880 or 881 on the 14 core chains, 891 on chain 14 and 587 on chain 15, and the floorplan check traces every chain back from its ``scan_out``.
The scan ports got buffers and repair, and clk_core WNS after placement came out at -0.52 ps.

First tree: scan_en without buffers (run 6)
-------------------------------------------

The tree stage leaves ``scan_en`` free so that shift paths are repaired too, and the first run showed at once that it had no buffer tree::

    max capacitance
    scan_en                               184.32 19172.11 -18987.79 (VIOLATED)

Placement had ``scan_en`` under case analysis, so ``buffer_ports`` skipped it and repair never saw its 13,800 loads.
Placement now leaves ``scan_en`` free as well and buffers ``test_mode`` by hand (run 7, clk_core WNS -3.39 ps, 90,855 cells).
That run also repaired 10,415 hold endpoints with 10,532 buffers.

Hold buffers on shift paths (runs 8 and 9)
------------------------------------------

With ``scan_en`` buffered, hold repair still inserted 14,994 buffers for 8,136 endpoints, which would have taken the block over its cell ceiling of 104,000.
A count of the hold endpoints within 15 ps on a tree built before stitching gave the causes:

===================================  =========  =======================================================
endpoints                            count      cause
===================================  =========  =======================================================
SI, each flop's own QN looped back   3,556      slack +13 ps, below the flow's 15 ps margin
D, slack below -50 ps                125        ADC port registers: data 100 ps after the pin edge
D, slack -50 to 0 ps                 602        skew between branches of the tree
D, slack 0 to 15 ps                  1,343      only the flow's margin
===================================  =========  =======================================================

A shift path from QN to the next SI has no logic, so once the chains were stitched across branches of the tree its hold slack was the skew between them, up to 200 ps.
Two changes followed in run 9.
After the tree is built, each chain keeps its flops but is reordered so that the flops under one leaf buffer follow each other, leaves taken nearest first (``flow/restitch.tcl``), which removed 137 buffers that only served the old order.
The hold margin went from 15 ps to 5 ps, since the constraints already carry sign-off's 10 ps hold uncertainty.
Hold endpoints fell from 8,136 to 2,455 and hold buffers from 14,994 to 8,312.

Of those 8,312 buffers, about 1,260 sit on the 97 ADC inputs (13 each) and 675 more in front of the ADC port registers, about 910 on shift paths and about 540 in the correlator.
The ADC inputs change 100 ps after the clk_adc edge at the pin, and the ADC port registers are clocked about 470 ps after it, so each input needs about 350 ps of delay.

Long leaf wires in the clk_core tree (run 10)
---------------------------------------------

The reordered chains first left long scan wires without repair (835 ps slew at ``scan_out_buffer[14]/A``), so the tree stage now runs ``repair_design`` after reordering.
Setup was still -41.9 ps (TNS -777 ps) after repair, and the worst paths all start at flops whose leaf buffer sits at the end of a long wire from the last level of the H-tree::

    19   77.7   13.6   30.9  404.4 ^ clkbuf_4_1_0_core_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
    20   18.6   46.1  232.8  637.2 ^ clkbuf_leaf_23_core_clock_regs/Y (BUFx12f_ASAP7_75t_SL)

The last H-tree level drives 11 to 20 leaf buffers over up to 80 fF of wire, and the farthest leaf arrives up to 230 ps after the nearest.
The ungated branch also carries five delay buffers (about 100 ps) that balance it against the branches behind the correlator's clock gates.
So clk_core insertion is 410 to 640 ps and skew about 230 ps, against 350 ps and 80 ps.
Two tree-builder settings were tried on the same placement. A second clustering level gave exactly the same tree and repair result.
Buffers every 40 um with branching-point buffers every 20 um made the latest clk_core arrival later (575 ps against 540 ps in one tree-only measurement over both corners).
The tree is the main open item of the block: the last level needs to drive nearby leaves only, the gated branches need to start earlier rather than the free branch later, and clk_adc needs its planned one or two levels so that the ADC inputs need no delay chains.

=====  ===========  =========  =========  ==============  ==============
run    clk_core     hold       hold       setup WNS       setup TNS
       skew (ps)    endpoints  buffers    after (ps)      after (ps)
=====  ===========  =========  =========  ==============  ==============
6      232          10,415     10,532     -15.9           -27
8      264          8,136      14,994
9      265          2,455      8,312      -41.9           -778
10     265          2,455      8,312      -41.9           -777
=====  ===========  =========  =========  ==============  ==============

The skew column is the tree builder's report of setup skew at the slow corner, which includes 30 ps of uncertainty.

Lone flops and leaf clustering (run 17)
---------------------------------------

Sign-off run 16 found 15 flops whose clock edge took up to 149 ps at TT against 60 ps.
The worst of them, ``u_fold_ctrl.finish_count[0]``, hung straight on the last H-tree net ``clknet_4_6_0_core_clock_regs`` beside the 15 leaf buffers that this net drives, because the tree builder leaves a cluster of one flop without a buffer.
After the tree is built, the stage now moves every flop whose clock net also drives a tree buffer onto the nearest leaf of its own tree, as it already did with the SRAM clocks.
On the placement of run 16 this moved 2 flops, whose slews at SS had been 153 ps and 135 ps.
On the placement of run 17 the tree builder left no such flop.

Three leaf clusterings were compared on one placement, each with the tree alone and wires estimated from placement at SS:

==========================  ============  =====================  ==================  ==========
clustering (flops, um)      clk_core      leaf buffer inputs     flop clock pins     setup WNS
                            setup skew    over 320 ps            over 60 ps          (ps)
==========================  ============  =====================  ==================  ==========
10, 25                      260 ps        49                     6                   -75.3
20, 40 (kept)               263 ps        33                     22                  -68.8
30, 60                      244 ps        0                      77                  -66.1
==========================  ============  =====================  ==================  ==========

Fewer, larger clusters shorten the last H-tree level's star wires but slow the edges at the flops, which sign-off judges (60 ps at TT), while the leaf buffers' inputs are judged only against the library's 320 ps.
No setting fixed both, so the tree keeps clusters of 20 flops within 40 um, and the long last level stays an open item.

Designed trees for clk_core, clk_adc and hclk
---------------------------------------------

The tree stage now builds its own trees (``flow/clock_trunk.tcl``) in place of the tree builder, and we ran it alone on the placement that a ``make place`` of commit 3156907 wrote.
The stage of commit 3156907 with the stock tree ran on the same placement, so the two columns below differ only in the tree stage.
That stock run's constraints already timed the scan ports against a virtual ``clk_scan`` (committed later as 5218e01), which can move its slack figures but not its tree.
Both were judged by ``scripts/clock_report.sh`` on the written database and by the stage's own report.

The stock tree had three faults beyond its long last level.
Placement had drawn the three port buffers and controllers toward ``clk_scan``, so the ``clk_core`` controller sat 90 um from its pin and the ``clk_adc`` one 160 um, and the ``clk_adc`` port net alone took 55 ps.
The gated and free branches were balanced by delay buffers, which put the latest register 240 ps behind the earliest gate::

    561.00 source latency g_corr[3].u_corr.column_enable$_SDFF_PN0_/CLK ^
   -323.24 target latency g_corr[3].u_corr.u_column_gate.u_icg/CLK ^
    242.35 setup skew

And the ADC port registers, clocked about 370 ps after the pin and up to 97 um from it, took 1,285 hold buffers on the 97 ADC inputs.

The new stage moves each port buffer and controller beside its pin and gives ``clk_scan`` three SLVT repeaters to the ``clk_adc`` controller.
It clusters the registers into leaves of at most 32 within 40 um, clones every functional clock gate once per cluster of its own registers, and builds the trunk level by level from the leaves' centroids, with the plan's clock-path budget as the target.
Drive points whose leaves come early are made one size smaller per round, five rounds in all.
The controllers' six flops each go behind a buffer chain (16 for ``clk_core``, 8 for ``clk_adc``) to about the tree's mean arrival.
The 97 ADC port registers are placed beside their pins on a branch of their own.
The trunk nets above the leaves carry a double width and spacing rule.
With the controllers at three pins, repair skipped their ``test_mode`` nets (up to 747 ps of slew) while ``test_mode`` was held by case analysis, so that case is lifted around ``repair_design``.

The new stage ran twice.
The first run left nine slew violations on those controller nets and a 518 ps slew on ``clk_scan``, and the second run, whose figures are given here, has none.
An H-tree whose root drives both halves straight from the pin was also tried at the tree alone, and gave 393.7 to 522.3 ps for ``clk_core`` at SS with 164 ps of skew at FF, so the stage keeps a trunk node at the centre.

====================================================  ======================  ======================
figure (tree stage, estimated parasitics)              stock tree              designed tree
====================================================  ======================  ======================
clk_core insertion at SS, func (ps)                   554.0 to 786.6          397.6 to 507.2
clk_core skew at SS and FF, func (ps)                 232.7, 252.2            109.7, 124.5
clk_core_occ skew at SS and FF, capture (ps)          232.7, 245.0            109.7, 103.9
clk_adc insertion at SS, func (ps)                    368.8 to 436.0          161.9 to 223.7
clk_adc skew at SS and FF, func (ps)                  67.2, 81.6              61.8, 52.0
hclk skew at SS and FF, func (ps)                     118.8, 126.0            57.1, 51.1
clk_scan_core insertion at SS, shift (ps)             521.7 to 754.4          412.6 to 522.3
clk_scan_adc insertion at SS, shift (ps)              297.7 to 356.1          323.1 to 384.9
buffers on the ADC inputs, port buffers included      1,382 (up to 16)        364 (up to 4)
hold endpoints and hold buffers                       2,326 and 6,474         1,550 and 3,706
setup WNS and TNS at SS after repair (ps)             -90.0, -2,745           -78.8, -2,228
worst hold slack after repair (ps)                    +5.0                    +5.0
standard cells and SLVT share                         97,613, 9.7%            94,737, 11.4%
slew, capacitance and fanout violators                none                    none
====================================================  ======================  ======================

The clock report estimates clock wires at the platform's 51 ohm/um, while the flow estimates them on M5 at 19.3 ohm/um.
On the flow's own estimate, read from the second run's database as the late arrival at each stage's output, the ``clk_core`` stages at SS come out as below against the plan's budget:

==============================  ========  ===========
stage (clk_core, SS)            budget    measured
==============================  ========  ===========
port buffer                     30 ps     30 ps
controller clock gate           15 ps     14 ps
controller OR                   25 ps     25 ps
root buffer                     25 ps     25 ps
trunk node at the centre        40 ps     52 ps
first split                     35 ps     53 ps
second and third splits         60 ps     90 ps
four-way level                  30 ps     30 ps
drive point                     35 ps     37 ps
leaf driver and its wire        40 ps     55 ps
total                           335 ps    411 ps
==============================  ========  ===========

At FF the controllers' flops are the earliest ``clk_core`` registers (263.5 ps), since their buffer chain shrinks more from SS to FF than the trunk's wires do.
The overrun is in the upper trunk, where a BUFx24 drives two or more branches of 45 to 100 um on M5, and in the gate clones, which are slower than the leaf buffers beside them.
The skew also grows in the trunk: the node outputs of the second split already spread over about 20 ps and the drive points over 33 ps, because the centroids of the bisection leave branches of unequal length.

Still open and not checked: ``clk_core`` misses 350 ps and 80 ps in every mode, and ``clk_scan_adc`` misses 350 ps at SS in shift (its controller is now 260 um from the ``clk_scan`` pin).
Each ADC input still carries two or three hold buffers behind its port buffer, one more than planned.
Nothing has been routed or extracted, so the double-width trunk on M6 and M7, the clock-pin slew at TT, the skew of the port registers at FF and every sign-off check are unmeasured.
Equivalence with the cloned clock gates, the scan shift simulation over the moved controllers and the CI checks were not run.

Four-way trunk, scan-enable tree and test-mode hold (run 21)
------------------------------------------------------------

Run 20's sign-off left four misses whose cause sits in this stage or just before it.
The ``scan_en`` loads had been chained by placement repair through 25 buffers, 2.9 ns at SS against the 3 ns that capture allows after the pin, so capture missed setup by 204.6 ps on the ADC port registers.
The binary trunk had two levels more than the plan and reached 368 to 407 ps in the tree stage's estimate (328 to 410 ps at sign-off, against 350 ps).
A leaf that clocked an SRAM (25 fF) with 31 flops gave 119 ps of clock slew at TT, and the trunk's double-width rule broke the width and bend rules of M4 to M7.
The flow's func constraints give the scan inputs no hold relation, so nothing repaired the shift and capture hold paths from them (-30.5 ps and -18.6 ps).

The fixes, all in run 21 (commit 7413d79):

- ``flow/scan_enable_tree.tcl`` removes placement's repair buffers on ``scan_en`` (444) and builds leaves of 24 loads within 40 um with two levels of eight above them, 787 buffers in all. The flow's timing now gives ``scan_en`` capture's bound, 4 ns outside and 7 ns in all.
- Above the drive points the trunk splits four ways (the top node five), the port buffer is a BUFx12f and the switch's OR an OR2x6, and each SRAM has its own leaf. Gate clones take at most 24 registers. The controllers' flops go to the mean arrival instead of a tenth above it, where they had been the latest sinks.
- The trunk rule keeps the minimum width with double spacing.
- ``flow/test_hold.tcl`` repairs hold after the tree in shift and capture, one session per mode and corner. Loading both corners in one session had made the scan clocks, which are generated at the controllers, take the slow latency at FF too, and repair then chased 850 endpoints that sign-off does not see. Paths from the scan inputs get 55 ps of margin, since routing took up to 40 ps of their hold from this estimate in run 31 (15 ps before run 32).

The tree stage's own figures at SS, with placement parasitics:

=====================================================  ===================  ===================
tree stage                                             run 20               run 21
=====================================================  ===================  ===================
clk_core leaves after drive-point sizing (ps)          367.9 to 407.4       326.9 to 348.9
clk_core controller flops (ps)                         402.2                308.5
clk_adc controller flops (ps)                          205.8                184.1
leaf buffers and gate leaves of clk_core               206 and 410          202 and 483
clock cells placed                                     789                  865
hold buffers in func after the tree                    3,787 and 6          3,074 and 10
setup and hold worst slack after repair (ps)           +33.9, +5.0          +68.3, +5.0
=====================================================  ===================  ===================

The test-mode sessions of run 21 found the scan-input paths at -31.9 ps (shift, SS) and -9.6 ps (shift, FF) and added 48 buffers, leaving at least 16.4 ps in each mode and corner.
Routing and sign-off of run 21 are in the run record "Whole sign-off runs", section Run 21.

Scan clock port and SRAM inputs (run 22)
----------------------------------------

Run 21's sign-off left ``clk_scan_core`` at 306.2 to 360.0 ps in shift at SS, 22 ps behind ``clk_core``.
Both reach the same trunk through the core controller's switch, but ``clk_scan`` came through a BUFx4 port buffer that also drove the wires to the two far controllers, while ``clk_core`` has a BUFx12f with a single load::

     1    1.2   15.2    2.8    2.8 ^ clk_scan (in)
     3   15.1   49.2   37.1   39.9 ^ clk_scan_buffer267/Y (BUFx4_ASAP7_75t_SL)
     1    1.4   13.0   21.0   60.9 ^ u_occ_core.u_scan_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)

The tree script now makes the ``clk_scan`` port buffer a BUFx12f that drives only the core controller's scan gate, and puts a second BUFx12f beside it for the repeaters to the ``clk_adc`` and ``hclk`` controllers.

We also tried two ways of clocking the SRAMs earlier, to help the channel-response inputs' hold at FF, on run 22's placement with the tree stage alone.
With the SRAM clock pins on the drive points, their registers became the latest sinks (leaves at 313 to 368 ps in the stage's estimate, against 327 to 349 ps in run 21).
With the SRAM leaves a level above the drive points, the SRAMs came at 261 ps at SS while registers reached 369 ps, past the skew limit.
Neither went into the flow, and the SRAMs keep their BUFx6f leaves below the drive points; the route stage repairs their inputs instead (run record "Whole sign-off runs", section Run 22).

=================================  ====================  ====================
scripts/clock_report.sh at SS      run 21                run 22
=================================  ====================  ====================
clk_core, func                     284.4 to 338.2 ps     270.9 to 326.8 ps
clk_scan_core, shift               306.2 to 360.0 ps     273.6 to 329.4 ps
clk_core skew                      53.8 ps               55.9 ps
clk_scan_adc, shift                275.6 to 302.7 ps     270.9 to 292.1 ps
=================================  ====================  ====================

Every domain passes in every mode and corner in run 22.
