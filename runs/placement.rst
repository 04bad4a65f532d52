Placed timing at the slow corner
================================

The target for the trial netlist is placed clk_core WNS no worse than -50 ps (5% of the period) at SS with 5% OCV and 30 ps setup uncertainty, with scan flops and clock gates in.

Run 2 (13 columns) placed at 56.1% utilization and ended at::

    clk_core setup WNS -51.8 ps (slow)
    tns max -493

Every failing path ran inside the estimator's complex multipliers, about 30 logic levels from an operand register to a half-product register.
In this run the flow held the clock controllers' fast clock-gate enables at 1 by case analysis, because in functional mode the RTL opened those gates by their test pin alone, and a gate whose ENA is held low passes no clock in the timer.
The RTL was then fixed (commit ca099d8): the functional term now also drives the gate's enable, and the flow setting was removed.

Run 3 (commit ca099d8, 13 columns) ended at -63.7 ps.
The worst path now ended on the estimator's real and imaginary sums::

    u_cophase.g_multiplier[0].u_multiplier.real_part[31]$_DFF_P_/D
    ... MAJx2 MAJx2 AO221x1 MAJx2 MAJx2 XNOR2x2 ...
    -63.66   slack (VIOLATED)

The four-operand 33-bit sums had been mapped as ripple chains of majority gates, and a single repair pass after global placement left legalization to take back part of what it had gained.
Two fixes went into run 4 (commit 3e6f4d6): ABC maps against 900 ps instead of 1,000, so it builds the adders for speed, and placement repairs timing again after detailed placement and then legalizes once more.
The column count went to 12 in the same commit (run record "First synthesis and the number of correlator columns").

==========================  ========  ========  ========
figure                      run 2     run 3     run 4
==========================  ========  ========  ========
clk_core WNS (ps)           -51.8     -63.7     -2.6
clk_core TNS (ps)           -493      -686      -5.5
worst hold at FF (ps)       -17.2     -17.3     -17.2
placed cells                93,782    93,850    90,330
cell area (um2)             13,528    13,522    13,125
SLVT share                  7.4%      6.9%      6.8%
==========================  ========  ========  ========

Run 4's worst path goes from an estimator operand register through a half-product multiply, 2.6 ps short.
Hold is not repaired before the clock tree, so the -17 ps only shows what the tree step will have to fix.
Not checked in these runs: timing in the shift and capture modes, the clk_adc and hclk groups beyond their worst slack, and any figure that needs a clock tree or routing.

Pipeline stages for setup at SS (runs 18b and 19)
--------------------------------------------------

Run 18b placed commit 3156907 again on a new machine, with the same RTL as run 18, and ended at -65.3 ps (TNS -478 ps).
The worst families were the same as in run 18::

    -65.1  u_detect.reduced -> u_detect.combined                       (16 endpoints)
    -39.7  u_cophase.sum_build -> u_cophase.ring_a_real                (6)
    -32.7  u_cophase.sum_build -> u_cophase.ring_a_imag                (16)
    -28.1  u_multiplier.a -> u_multiplier.iq_high                      (17)
     +3.0  u_fold.u_ram.u_macro/rd_out -> u_fold.write_data            (51)

All of them are single-cycle adds behind wide operands, and ABC mapped even the prefix adders that the RTL spells out as chains of MAJ cells (27 of them on the detector's total).
Only a register bounds such a path reliably in this flow, so the RTL changed unit by unit, each change naming the line above that asked for it:

* the detector's 31-bit total is split over two stages at bit 18, and its magnitude, peak compare, training sums and threshold compare each got a stage of their own, with the matching valid and flag stages;
* the estimator's products stay in carry-save form at their register, their rows are registered before the final adders, the ring accumulation is split at bit 22, and the CORDIC takes two cycles a step;
* the fold keeps the prefix nets of its 16-bit add, since that add must stay in the read cycle, and each 16-bit lane has its own registered bank selects (the electrical miss of run 17 on the select nets);
* the ADC FIFO's read address has a copy for each 12-bit group of the read word.

Run 19 placed commit c90c40f with the core sized from the routed content (floorplan.tcl at a growth of 1.144, core 297.22 x 187.92 um).

=============================  ===========  ===========
figure                         run 18b      run 19
=============================  ===========  ===========
clk_core WNS at SS (ps)        -65.3        +112.7
TNS (ps)                       -478         0
families within 120 ps         many         1
worst hold at FF (ps)          -17.1        -16.4
cells after synthesis          86,258       88,696
placed cells                   90,040       84,199
cell area placed (um2)         13,120       12,902
utilization at placement       n/a          53.67%
bench_fold_cycles              13,898       14,064
=============================  ===========  ===========

The one family left under 120 ps is ``u_corr_seq.group_select -> u_corr_seq.tap`` at +112.7 ps.
Placement now adds only 3.0% to the synthesized cell area, against 6.8% when setup was missed, so the floorplan's growth factor went down to 1.10 after this run (specification, section Floorplan).
The bench, coverage and mutants checks pass on this RTL; three mutants survive (run record "Function checks and mutants", section "The fold adder's survivor").
Not checked here: the tree, routing, and the shift and capture modes.

Band widths from the measured units (runs 28a to 28c)
------------------------------------------------------

In run 27 the units were not where the band table put them.
The bands had the plan's widths for a 52,000-cell block, scaled by one factor, so the 50.7 um estimator band was given the estimator (2,927 um2 placed) while the combiner and detector needed 3,092 um2 more.
The placer put most of the estimator in band 2-3 (median x 162 um), filled the estimator band with the detector and the sequencer, and left correlator 2 west of the fold 1 and 2 column (median x 71.5 um), although fold RAM 2's pins face east.
Note also that the estimator takes its lags straight from the correlators and never reads the channel-response RAMs.
The sequencer writes them by read-modify-write and the detector reads them, so the band facing that column must hold those two units.

The floorplan now sizes each band from the cell area of its units at one density and records the bands as regions, and placement guides the units into them (specification, section Floorplan).
``flow/place_figures.tcl`` measures a placed database the same way for every run: clk_core WNS at SS on placement parasitics, half-perimeter wirelength of all signal nets, a global route with the flow's layers and adjustment (without pin access, congestion allowed), and the wires of the channel-response RAMs.
A net driven by a RAM output counts as the read side and a net into a RAM input as the write side.
Run 27's figures come from its own ``5_place.odb``, which was built from the same RTL as this branch.

Run 28a mirrored the channel-response column to face a sequencer and detector band on the east edge and held every band as a fence through the whole global placement.
It first stopped in the placer::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -3.8200.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The placer counts every placement blockage against the area of each region, so the macro-gap blockages are now lifted for the banded pass and put back after it.
The next attempt never converged, because the timing-driven passes kept their buffers (``repair_design delta area: 726.222 um^2 (+69.81%)``), and a new cell belongs to no region, so all of them went to the north strip.
With ``-keep_resize_below_overflow 0`` run 28a placed, but the fences cost 36% of wirelength and left 1.4 ps of slack, on a path from the fold control's configuration register to the detector.
Run 28b kept that floorplan and used the bands only for a rough first pass, stopped at 30% overflow, after which the timing-driven placement starts without regions.
Run 28c used the same guide with run 27's column order, the sequencer and detector band facing the channel-response column's west pins, and a fixed output band.

===============================  ==========  ==========  ==========  ==========
figure                           run 27      run 28a     run 28b     run 28c
===============================  ==========  ==========  ==========  ==========
commit                           ac6e761     d48d6bc     see below   9d81370
channel response faces           west        east        east        west
guide                            none        fence       first pass  first pass
clk_core WNS at SS (ps)          +74.5       +1.4        +18.0       +87.1
TNS (ps)                         0           0           0           0
worst hold at FF (ps)            -17.0       -16.8       -16.0       -17.3
HPWL (um)                        559,128     759,366     534,889     531,796
global-route usage               16.82%      26.23%      16.17%      16.11%
global-route overflow            0           0           0           0
global-route wirelength (um)     797,655     1,179,933   770,450     766,696
read side HPWL (um)              10,047      13,199      15,591      14,820
read side routed (um)            11,332      14,925      16,983      16,071
write side HPWL (um)             9,720       9,675       8,582       8,335
write side routed (um)           9,742       9,857       8,525       8,206
placed cells                     84,910      88,133      84,748      84,677
cell area (um2)                  13,047      13,669      13,027      13,019
===============================  ==========  ==========  ==========  ==========

Run 28b used the floorplan of d48d6bc with the placement script of 9d81370.
The read side counts 512 nets and the write side 534, of which the global route's report lists 532.

Run 28c is kept.
Against run 27 it gains 12.6 ps of slack, 4.9% of wirelength and 0.7 points of routing usage, and its write side is 14% shorter.
Its read side is 47% longer.
Each read net in run 28c spans 29 um on average against 20 um in run 27, with the sequencer and the detector on the same side of the column as before.
A one-off query of the two placed databases shows that the extra length runs north-south: the 1,024 read loads lie 14.7 um from their RAM pin in y on average against 8.1 um, and 7.4 um against 7.8 um in x.
Why the readers spread further along the column has not been analysed.
Its worst path is now ``u_ingest.u_fifo.read_address[13]`` to ``u_dc_trim.out_data[57]`` at +87.09 ps.
The floorplan check passes on its placed database (utilization 54.50%, macro orientations, halos, pin sides, layers, scan and chains).

Not run on these placements: the clock tree, routing, the shift and capture modes, hold repair and sign-off.
The global route of the figures skips pin access, so its figures compare placements with each other but not with the routing stage.
The units picture of run 28c was drawn from its placed database outside ``make pictures``, which takes the finished database.
The same drawing failed for run 28a, where the ingest band is too narrow to hold its name tag.

Through the whole flow, two effects of the new bands showed only after routing, and both are fixed in the stages that caused them (run record "Whole sign-off runs", section Release 1.5).
The fold 3 column now stands under the clk_core pin, and legalization split the clock controller that the tree stage puts beside the pin, which cost 30 ps of insertion in run 29.
The rough banded pass also took the port buffers along with their units, and ``res_valid``'s buffer stayed 62 um from its pin in run 30, where the timing model's clock-to-output came out 10 ps off the block's.
