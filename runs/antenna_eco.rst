Antenna enable ECO runs
=======================

These runs are built from tag v1.4, and the ECO that they record is retired from main, where the antenna enable is part of the RTL from release 1.5 on.
The antenna enable (Lishui-ACQ antenna enable ECO) was first made on a copy of run 24's build, the routed database of release 1.3, with ``make eco-layout THREADS=8`` and then the sign-off of lishui_acq-eco.
This record is that run, called run 24e here. Its scripts are those of commit ``a1a3674``.
The stages that failed on the way were mended and run again by hand from their own inputs, as said below, so run 24e is not one clean ``make``.

Trials on the way
-----------------

Each of these stopped a stage, and each fix is in the commit above.

- The edit first put the gates that join only new cells at the die's origin (0, 0), since their centroid had nothing to count. They now start at the drivers of their inputs, and a cell with no place stops the edit. The estimator's gates then lay within 11.5 um of their place after legalization.
- The edit first stitched ``u_fold_ctrl.active[339]`` in front of ``active[289]``, which hangs on another leaf 48 ps later, and hold at FF read -12 ps on that shift path. A flop on the same leaf now comes first.
- The repair's cone first stopped at the cells on changed nets. ``g_fold[2].u_fold.write_data[30]/SI`` sits behind a hold buffer on a lag output, lost 0.9 ps when the lag output lost its other loads and was left alone. The cone now reaches through buffers and inverters.
- An incremental global routing in the last session left the 416 new nets without guides (the edit and the repair made them in other sessions), and detailed routing then left them without wires. The session now routes the whole block globally once the changed nets have lost their wires. That rewrites guides only, and every other net kept its wires.
- The routed ECO stage's incremental passes never rip up a routed net, and 50 markers between changed nets stayed after six passes. Passes that rip up the nets at each marker now follow, and they cleared them.
- Run 26, a clean ``make signoff`` in a fresh clone (started at ``baf2ccb`` and moved forward to later commits, which changed only the ECO's scripts, before those scripts ran), rebuilt release 1.3, whose synthesis writes the same netlist in another order, so its routed database is equivalent to run 24's but not the same. Its ECO routing then stopped on DRT-1231 at ``u_cophase.u_ring_b_imag.entries[4][20]/SE`` in a pass that rips up nets at markers, a pass that the handling of that error did not cover. Since commit ``49c1593`` every pass hands such a pin's nets to the next attempt. This happened after the run above and does not change it.
- The closing check first read the constraints without ``clock_tree_built``, so the port budgets counted from an ideal clock and hold read -185.9 ps at SS. It now sets it, as sign-off's constraints expect.

The change
----------

From the edit's log and a comparison of the placed database with run 24's routed one:

==============================================  ======
cells                                           count
==============================================  ======
gates of the change                             358
new registers                                   16
repair buffers (slew and hold)                  41
hold buffer after extraction                    1
buffers and inverters removed                   11
old cells moved                                 0
==============================================  ======

The gates are 215 OR2 and 51 NOR2 on the masked outputs, 13 AND4 and 12 AND3 of the ``maximum`` zero test and the address decode, 16 AOI21 and 17 AND2 of the copied register cones, 4 AO22 and 2 OA21 of ``best_enabled``, 4 AO21 on ``hrdata[7:4]``, 18 inverters and 4 buffers, and one each of OR5, OR4 and NOR2 in the decode.
The edit moved 591 loads onto masked outputs.
The registers went on leaves ``bus_leaf_5`` and ``bus_leaf_7`` (hclk) and on ``core_leaf`` 29, 49, 57, 77, 84, 92 and 94 (clk_core), each with at most 32 sinks after it, and into chains 4 (7 registers), 5 (3), 6 (1), 7 (1) and 15 (4).

Repair and routing
------------------

::

    antenna_eco func: 747 changed nets, 3143 cells and 5663 nets in the cone
    eco before: hold fast worst -2.8 ps, 2 endpoints below zero
    [INFO RSZ-0038] Inserted 39 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    antenna_eco func: hold buffer in front of g_fold[2].u_fold.write_data[30]$_DFF_P_/SI after extraction
    eco after: hold fast worst 3.3 ps, 0 endpoints below zero
    eco after: setup slow worst 43.2 ps, 0 endpoints below zero

Shift and capture needed no more hold buffers at SS, and at FF the two shift misses went to buffers of the func session.
Detailed routing took 8 passes and ended with no router violation against none after run 24's route stage::

    eco: 790 changed nets routed, 0 nets without wires, 64 untouched nets rerouted (...)

The 64 untouched nets are the old nets that the passes with ripup tore up at markers, among them one hclk leaf (``bus_leaf_9_clock``), one gated clk_core leaf (``u_cophase.ring_clock_clone_5``) and one scan-enable leaf.

Closing check
-------------

The routed result, timed by flow/antenna_eco_check.tcl on its own extraction (``8_eco_check.log``):

=======  ======  ==========  =========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  =========
func     SS      +46.3       +26.0
func     FF      +259.1      +5.7
shift    SS      +473.8      +20.8
shift    FF      +674.3      +3.2
capture  SS      +53.7       +26.0
capture  FF      +275.4      +5.7
=======  ======  ==========  =========

No endpoint is below zero in any of the six sessions, and no pin of the 790 changed nets breaks a slew or capacitance limit.
The check was seen to fail once on purpose: ``make eco-check-fault`` times func at SS with ``clk_core`` at 900 ps and gets ``setup worst -53.7 ps, 45 endpoints below zero``.

Sign-off
--------

``signoff run signoff/lishui_acq_eco.toml -j 6 --record`` in the worktree, about 45 minutes at -j 6::

    PASS  frozen       3 of 3 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  rtl          6 of 6 items passed, 341 s
    PASS  gatesim      24 of 24 items passed, 2358 s
    PASS  slack        54 of 54 items passed, 1219 s
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS lishui_acq-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock was not applicable because the worktree had no locked limits beside it.
The goals were then the configuration's wide first bounds (2,000 cells added, 200 moved, 3,000 nets rerouted). The bounds that the ECO's note derives came afterwards, and run 24e's figures lie within them.
The ECO's project checks on the same database, run as scripts/signoff.sh runs them, all passed: scan shift through 16 chains (92 s), reset (245 s), capture, the clock-tree report and the routed floorplan.

=============================  ==================  ==================
figure                         run 24 (1.3)        run 24e (1.4)
=============================  ==================  ==================
setup, func at SS              +34.4 ps            +36.4 ps
setup, capture at SS           +46.3 ps            +45.6 ps
setup, shift at SS             +473.8 ps           +473.8 ps
hold at FF, TT and SS          +5.7, +12.5, +26.1  +5.7, +12.5, +26.0
clock skew, clock-pin slew     59.4 ps, 49.3 ps    59.4 ps, 49.1 ps
static IR drop, VDD            1.19% (8.33 mV)     1.19% (8.34 mV)
power on the workload          115.4 mW            115.5 mW
routed utilization             55.74%              55.81%
placed cells                   91,540              91,945
cells added, removed, moved    none                416, 11, 0
nets rerouted                  none                947
=============================  ==================  ==================

Sign-off counts 947 nets rerouted, more than the 790 changed nets and the 64 old nets that routing tore up, and we did not trace which other nets it counts.
The frozen design's figures come from run 24's sign-off (run record "Whole sign-off runs", section Run 24).

Run 26 at ``49c1593``
---------------------

Run 26's clone, moved to ``49c1593``, ran ``make signoff THREADS=8 RECORD=1`` again on its own build, so only the ECO's stages were redone on its release 1.3 database.
Routing took four attempts. The first three each stopped on DRT-1231 (at ``tap_nonzero/SE`` of a correlator column, ``u_cophase.weight[53]/SE`` and ``u_cophase.u_ring_b_imag.entries[4][20]/SE``), and each handed that cell's nets to the next one.
The fourth ended with no router violation::

    eco: 805 changed nets routed, 0 nets without wires, 74 untouched nets rerouted (...)
    eco: 15 nets rerouted on purpose after earlier attempts

Its closing check passed in all six sessions:

=======  ======  ==========  =========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  =========
func     SS      +46.7       +27.1
func     FF      +259.3      +6.1
shift    SS      +478.0      +21.1
shift    FF      +676.3      +2.6
capture  SS      +53.4       +27.1
capture  FF      +276.2      +6.1
=======  ======  ==========  =========

Its fillers, views and pictures were built, and the run then stopped as scripts/signoff.sh began, before either sign-off, when its working session ended. Run 27 is the clean run.


Run 27: one clean ``make signoff`` of both configurations
---------------------------------------------------------

Run 27 is one ``make signoff THREADS=8 RECORD=1`` of commit ``ac6e761`` from a fresh clone, with the locked limits beside it and an empty HOME, from 20:32 to 00:04 UTC.
It built release 1.3 (run record "Whole sign-off runs", section Run 27), then the ECO on that routed database, then signed off both configurations and ran the project checks on each.
Nothing was mended or rerun by hand. scripts/signoff.sh ended::

    PASS lishui_acq signoff (2045 s): SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS lishui_acq scan_shift (101 s): SCAN SHIFT PASS
    PASS lishui_acq reset_x (267 s)
    PASS lishui_acq occ_capture (0 s): OCC PASS
    PASS lishui_acq clock_tree (172 s): CLOCK PASS
    PASS lishui_acq floorplan (11 s): floorplan check: all passed
    PASS lishui_acq-eco signoff (2208 s): SIGNOFF PASS lishui_acq-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS lishui_acq-eco scan_shift (111 s): SCAN SHIFT PASS
    PASS lishui_acq-eco reset_x (293 s)
    PASS lishui_acq-eco occ_capture (0 s): OCC PASS
    PASS lishui_acq-eco clock_tree (174 s): CLOCK PASS
    PASS lishui_acq-eco floorplan (12 s): floorplan check: all passed
    12 passed, 0 failed

The ECO's lock check passed this time (``0 of 1 locked files are missing or changed``).
Its record check was not applicable because ``RECORD=1`` wrote the run's figures into runs/signoff.csv, which this record commits.

The edit, from ``8_antenna_eco.log``, was the same as run 24e's: 374 new cells (16 registers and 358 gates), 591 loads moved, 11 buffers and inverters removed, no old cell moved, the same leaves and the same chain positions.
Repair found 279 slew and 3 capacitance violations and a hold miss of -2.0 ps at FF on 2 endpoints before it, and none after, with 39 slew buffers on 4 nets, 2 hold buffers and the hold buffer in front of ``g_fold[2].u_fold.write_data[30]/SI`` after extraction.
Six hold endpoints below the margin outside the cone were left alone, as the repair's rule says (E4), among them ``u_detect.digit_one[0]/D``, which is the block's worst hold endpoint at FF in both configurations.
Detailed routing took one attempt of eight passes and ended with no router violation::

    eco: 790 changed nets routed, 0 nets without wires, 68 untouched nets rerouted (...), 107 with the same shapes in another order

The 68 untouched nets include ``bus_leaf_9_clock`` (hclk), ``core_leaf_90_clock`` and ``u_cophase.ring_clock_clone_5`` (clk_core) and three scan-enable leaves.

Closing check (``8_eco_check.log``):

=======  ======  ==========  =========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  =========
func     SS      +47.7       +27.2
func     FF      +259.4      +5.5
shift    SS      +475.2      +20.8
shift    FF      +675.0      +4.0
capture  SS      +54.0       +27.2
capture  FF      +274.7      +5.5
=======  ======  ==========  =========

Sign-off of both configurations:

=============================  ==================  ==================
figure                         run 27 (1.3)        run 27e (1.4)
=============================  ==================  ==================
verdict                        PASS, 28 passed     PASS, 29 passed
setup, func at SS              +37.5 ps            +36.3 ps
setup, capture at SS           +46.1 ps            +46.7 ps
setup, shift at SS             +475.2 ps           +475.2 ps
hold at FF, TT and SS          +5.0, +16.0, +27.2  +5.5, +16.0, +27.2
clock skew (sign-off)          60.0 ps             59.4 ps
clock-pin slew at TT           57.0 ps             47.6 ps
data slew, worst               262 ps at SS        262 ps at SS
static IR drop, VDD            1.19% (8.33 mV)     1.19% (8.33 mV)
power on the workload          115.4 mW            115.5 mW
routed utilization             55.74%              55.81%
placed cells                   91,540              91,945
flip-flops                     15,141              15,157
wire length                    667,964 um          673,459 um
cells added, removed, moved    none                416, 11, 0
nets rerouted                  none                950
=============================  ==================  ==================

The worst setup path in both is ``res_ready`` into ``u_detect.spare_data[23]``.
The worst clock-pin slew of release 1.3, 57.0 ps at ``u_corr_seq.done``, is not the worst in the ECO (47.6 ps at ``u_regs.config_registers[338]``); that pin hangs on ``core_leaf_57_clock``, which gained the new register ``u_fold_ctrl.config_process[339]`` and so was rerouted as a changed net.
Sign-off counts 950 nets rerouted, against the 790 changed and 68 untouched nets that the route stage reports; which other nets it counts was not traced.
The LEF abstracts of both configurations are byte for byte the same as run 24's, and each timing model of both passed the comparison with the block's own timing.
The ECO's pictures are byte for byte those of run 24e: runs/eco_change.png stands for both.
The ECO's stages took 49 minutes (edit and repair 21, detailed routing 16, fillers and GDS 4, views and pictures 8), its sign-off 37 and its project checks 10. The whole run took 3 h 31 min on eight threads.
