Lishui-ACQ release 1.1
======================

Release 1.1 hands the flat ``lishui_acq`` block to chip integration and to the chip's test team, and replaces release 1.0.
It is the layout of run 22, one ``make signoff THREADS=8`` of commit ``736c1c2`` from a clean clone.
The release commit adds documents, the crossing entry's two stale names, the pending rows of the rtl check and changes to the ECO target outside the chain to the GDS, so ``make signoff`` of the release commit rebuilds run 22's layout and views.

**The block is signed off.**
Run 22c, the whole ``signoff run`` of commit ``eca4378`` on run 22's build, ended ``SIGNOFF PASS lishui_acq: 27 passed``.
The release commit differs from ``eca4378`` in documents and the recorded figures only.
The rtl check is the one weak point: inside the whole runs 22 and 22b it switched to a second, optimised read of the RTL and failed, while in run 22c and alone it proved every register and SRAM input (runs/signoff.rst).
Its two items stay in signoff/pending as tool items.

Passed
------

These checks pass in run 22c, on extracted parasitics where timing is concerned:

- function: bench (18 of 18, fold span 14,064 cycles against 16,282), coverage, mutants (28 of 30, survivors explained in runs/mutation.rst), gate-level simulation of the synthesized and the final netlist (24 of 24), equivalence of the final netlist with the synthesized one;
- structure, size, crossings, constraints (sdc, constrained, exceptions), and the rtl check of the final netlist against the RTL;
- layout: placement, macros, power grid, routing (0 violations), DRC (0 markers beyond a stock block's classes), LVS against the cells' pins, parasitics, corners;
- power (115.5 mW on the workload at TT) and static IR drop (1.45% on VDD, 1.30% on VSS, against 3%);
- setup at SS, TT and FF in func, shift and capture (worst +52.7 ps, func at SS) and hold (worst +6.6 ps, at FF);
- electrical: slew, capacitance and fanout at every corner (worst data slew 313.1 ps against 320 ps);
- clocks: skew, port skew and clock-pin slew (53.9 ps at TT against 60 ps);
- goals: die area 57,152 um2 against 58,000 um2.

The project's own checks of run 22 pass: scan shift through all 16 chains of the routed netlist, the four-state reset simulation, the capture simulation through each clock controller, the clock-tree report (every clock within 350 ps of insertion and 80 ps of skew in every mode and corner) and the routed floorplan check (55.75%).

Open
----

============================  =====================================================================================
item                          figure and cause
============================  =====================================================================================
rtl check in a whole run      tool item: in runs 22 and 22b, 3,725 of 15,299 registers and 60 SRAM inputs reported
                              different after the check's second RTL read; run 22c and the check alone prove them all
clean-checkout sign-off       no single ``make signoff`` from a clean checkout has ended SIGNOFF PASS yet (run 22
                              failed on two stale crossing names and the rtl check)
routed ECO stage              ``make eco`` routes clean on run 21's database but leaves a new hold miss of 1.4 ps at
                              FF (runs/eco.rst), so it is not in the chain; run 22 needs no ECO
============================  =====================================================================================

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

In run 22 every timing model agreed with the block's own timing within 5 ps on the compared arcs.
The outline, pin map, supplies, bump feed points, clocks, resets and constraints are described in the integration notes, and the chains, the shift and capture sequences and the clock controllers in the scan and clock control description.

To build
--------

From a clean checkout of the release commit on a machine with the tools of the README::

    ln -s /var/cache/lishui_acq/build build    # any empty folder outside the checkout
    make signoff THREADS=8

Run 22 took 2 h 15 min on eight threads, of which the route stage took 55 minutes (detailed routing 29) and sign-off 39.
