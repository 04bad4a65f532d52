Lishui-ACQ release 1.2
======================

Release 1.2 hands the flat ``lishui_acq`` block to chip integration and to the chip's test team, and replaces release 1.1.
It is the layout of run 23, one ``make signoff THREADS=8 RECORD=1`` of commit ``74d665c`` from a clean clone.
That commit runs the same flow as release 1.1 (run 22, commit ``736c1c2``), and run 23's figures differ from run 22's by at most 1.3 ps of slack and 1.2 ps of clock-pin slew (run record "Whole sign-off runs", section Run 23).
The release commit adds documents, the text of the pending rows and the routed ECO stage with its choice of routed database (``ROUTED``, ``8_route`` by default), so ``make signoff`` of the release commit runs run 23's flow.

**The block is not signed off by run 23.**
Its whole sign-off ended ``SIGNOFF OPEN lishui_acq (not signed off): 26 passed; open: rtl``, and the only open check is the rtl check, a tool item in signoff/pending.
Inside the whole run that check switched to a second, optimised read of the RTL and failed, while the same check alone on run 23's build proved every register and SRAM input in 292 s (run record "Whole sign-off runs", section Run 23).
It failed the same way in run 23b, a second whole sign-off of run 23's build with four parallel checks.
The check alone stands in for it, and that is no sign-off.
The last SIGNOFF PASS is run 22c on release 1.1's layout, whose flow is the same.

Passed
------

These checks pass in run 23, on extracted parasitics where timing is concerned:

- function: bench (18 of 18, fold span 14,064 cycles against 16,282), coverage, mutants (28 of 30, survivors explained in the run record "Function checks and mutants", section "The fold adder's survivor"), gate-level simulation of the synthesized and the final netlist (24 of 24), equivalence of the final netlist with the synthesized one;
- structure, size, crossings and constraints (sdc, constrained, exceptions);
- layout: placement, macros, power grid, routing (0 violations), DRC (0 markers beyond a stock block's classes), LVS against the cells' pins, parasitics, corners;
- power (115.5 mW on the workload at TT) and static IR drop (1.45% on VDD, 1.31% on VSS, against 3%);
- setup at SS, TT and FF in func, shift and capture (worst +52.8 ps, func at SS) and hold (worst +7.4 ps, at FF);
- electrical: slew, capacitance and fanout at every corner (worst data slew 311 ps against 320 ps);
- clocks: skew, port skew and clock-pin slew (55.1 ps at TT against 60 ps);
- goals: die area 57,152 um2 against 58,000 um2.

The project's own checks of run 23 pass: scan shift through all 16 chains of the routed netlist, the four-state reset simulation, the capture simulation through each clock controller, the clock-tree report (every clock within 350 ps of insertion and 80 ps of skew in every mode and corner) and the routed floorplan check (55.75%).

Open
----

============================  =====================================================================================
item                          figure and cause
============================  =====================================================================================
rtl check in a whole run      tool item: in runs 22, 22b, 23 and 23b, 3,725 of 15,299 registers and 60 SRAM inputs
                              reported different after the check's second RTL read; the check alone proves them all
clean-checkout sign-off       run 23 ended SIGNOFF OPEN on the rtl item alone, so no single ``make signoff`` from a
                              clean checkout has ended SIGNOFF PASS yet
============================  =====================================================================================

The routed ECO stage (``make eco``) is not used by this layout.
On run 21's routed block it ends with no timing, slew or capacitance miss, and its result passed sign-off's layout and timing checks (run record "ECO stage on the routed block", section "Hold margin and closing check on run 21"), but no whole sign-off ran on an ECO result.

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

In run 23 every timing model agreed with the block's own timing within 5 ps on the compared arcs.
The outline, pin map, supplies, bump feed points, clocks, resets and constraints are described in the integration notes, and the chains, the shift and capture sequences and the clock controllers in the scan and clock control description.

To build
--------

From a clean checkout of the release commit on a machine with the tools listed in the project overview (Lishui-ACQ, section Tools)::

    ln -s /var/cache/lishui_acq/build build    # any empty folder outside the checkout
    make signoff THREADS=8

Run 23 took 2 h 13 min on eight threads, of which the route stage took 47 minutes (detailed routing 31) and sign-off 37.
