Lishui-ACQ release 1.0
======================

Release 1.0 hands the flat ``lishui_acq`` block to chip integration and to the chip's test team.
It is the layout of run 21, one ``make signoff THREADS=8`` of commit ``7413d79`` from a clean clone, and the release commit adds only documents, the sign-off configuration's pending rows and bump feed points, and an ECO target outside the chain to the GDS.
``make signoff`` of the release commit therefore rebuilds run 21's layout and views.

**The block is not signed off.**
Sign-off of run 21 ended SIGNOFF FAIL with seven failed checks, four of them only on stale pending rows.
Run 21b, the same sign-off on run 21's build with the new pending rows, ended ``SIGNOFF FAIL: 24 passed; failed: ir; open: slack, electrical``, its ir check refusing bump feed points that the release commit no longer carries.
With the restored feed points, the ir check passed in run 21 and again alone in run 21c (runs/signoff.rst).
The misses that stand are listed under Open, each with its figure.

Signed off
----------

These checks pass in run 21b (ir in run 21), on extracted parasitics where timing is concerned:

- function: bench (18 of 18, fold span 14,064 cycles against 16,282), coverage, mutants (28 of 30, survivors explained in runs/mutation.rst), gate-level simulation of the synthesized and the final netlist (24 of 24), equivalence of the final netlist with the synthesized one;
- structure, size (80,792 logic cells), crossings, constraints (sdc, constrained, exceptions), and the rtl check of the final netlist against the RTL;
- layout: placement, macros, power grid, routing (0 violations), DRC (0 markers beyond a stock block's classes), LVS against the cells' pins, parasitics, corners;
- power (115.2 mW on the workload at TT) and static IR drop (about 1% of the 3% limit on each rail);
- setup at SS, TT and FF in func, shift and capture (worst +60.0 ps, func at SS);
- clocks: skew, port skew and clock-pin slew;
- goals: die area 57,152 um2 against 58,000 um2.

The project's own checks of run 21 pass: scan shift through all 16 chains of the routed netlist, the four-state reset simulation, the capture simulation through each clock controller and the routed floorplan check (55.54%).

Open
----

============================  =====================================================================================
item                          figure and cause
============================  =====================================================================================
hold at FF                    -3.4 ps on 6 channel-response macro inputs (``wd_in``), in every mode
data slew                     up to 368.5 ps at FF and 351.0 ps at SS against 320 ps on 60 pins, 43 of them on one
                              FIFO read-address copy that drives 89 storage-mux inputs through one buffer
clk_scan_core insertion       306.2 to 360.0 ps at SS in shift against 350 ps (scripts/clock_report.sh)
rtl check of run 21           failed on the ADC FIFO's read pointer and 4,568 registers behind it, while the same
                              check on the same database passed in run 21b and twice alone; not traced
bump feed points              flow/pdn.tcl puts its top row above the straps' end, so the committed points are those of
                              an earlier outline
routed ECO stage              ``make eco`` stops on DRT-1231 in its first routing pass on run 21 (runs/eco.rst)
============================  =====================================================================================

signoff/pending holds the same rows.

Views
-----

``make views`` builds every view from the final database into ``build/lishui_acq/views/``, and ``make signoff`` builds them too.

=============================  ===============================================  ===========
view                           file                                             corners
=============================  ===============================================  ===========
layout                         ``build/lishui_acq/final.gds`` (``make gds``)    none
abstract                       ``lishui_acq.lef``                               none
timing model, func             ``lishui_acq_func_{slow,fast}.lib``              SS, FF
timing model, capture          ``lishui_acq_capture_{slow,fast}.lib``           SS, FF
netlist                        ``lishui_acq.v``, ``lishui_acq_pg.v``            none
parasitics                     ``lishui_acq_{max,min}.spef``                    max, min RC
constraints per mode           ``lishui_acq_{func,shift,capture}.sdc``          none
scan chains                    ``build/lishui_acq/chains.txt`` (``make chains``)  none
=============================  ===============================================  ===========

In run 21 every timing model agreed with the block's own timing within 5 ps on the compared arcs.
The outline, pin map, supplies, bump feed points, clocks, resets and constraints are described in the integration notes, and the chains, the shift and capture sequences and the clock controllers in the scan and clock control description.

To build
--------

From a clean checkout of the release commit on a machine with the tools of the README::

    ln -s /var/cache/lishui_acq/build build    # any empty folder outside the checkout
    make signoff THREADS=8

Run 21 took 2 h 01 min on eight threads, of which detailed routing took 38 minutes and sign-off 42.
