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
