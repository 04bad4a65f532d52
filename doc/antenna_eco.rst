Lishui-ACQ antenna enable ECO
=============================

This ECO is built from tag v1.4 and is retired from main, where the antenna enable is part of the RTL from release 1.5 on.
Release 1.4 is release 1.3 with the antenna enable (Lishui-ACQ antenna enable change), made as an ECO on release 1.3's routed database.
The frozen design keeps its RTL, scripts and database, so ``make`` still rebuilds and signs off release 1.3, and the ECO is a script on that database with a sign-off of its own.
This note gives the change in gates, how it is placed, clocked, stitched, repaired and routed, and its figures.

Change in gates
---------------

The RTL difference is written so that every change lands on a register output or a register input of the frozen netlist, where the database keeps the RTL's register names.
flow/antenna_eco.tcl finds every object by that name, and the resynthesized patched RTL is the netlist that sign-off's equiv compares the result with.

======================================  ========================================================================
RTL change                              gates
======================================  ========================================================================
mask bits of ``config_registers``       a copy of ``config_registers[338]``'s next-state cone with ``hwdata[4+k]``
                                        for ``hwdata[0]``, and an OR with the inverted ``hresetn`` for reset 1
mask bits of ``config_pending``,        a copy of the cone of a sibling bit of the same register (bits 338, 289
``active``, ``config_process``          and 289), with the source register's new bit for the old one
``hrdata[7:4]`` on a read of ``CTRL``   an AO21 in front of each D pin, with a decode of ``haddr``, ``hsel``,
                                        ``hready``, ``htrans[1]``, ``hwrite`` and ``hresetn``
``ID`` revision 2                       an AND in front of ``hrdata[0]`` and an OR in front of ``hrdata[1]``
``lag_enabled``                         each of the 128 lag register outputs masked by its antenna's bit: an OR
                                        of the two QN outputs where a load sees QN, their NOR where it sees Q
``next_enabled``                        the same on the 96 queued weight bits, except the queue's own shift
``best_enabled``                        a 43-input AND of ``maximum``'s QN outputs, the lowest enabled antenna
                                        from the mask, and an AO22 that picks one of them for each ``best`` bit
======================================  ========================================================================

The edit moves 591 loads onto the masked outputs and removes the 11 buffers and inverters that served only those loads.
With the 16 registers it adds 374 cells.
A cone is copied from the sibling's D pin back to the first nets that do not depend on the sibling's own output or its source, so the shared enables and resets are reused.

The first weight set is left unmasked, as Lishui-ACQ antenna enable change, section Iterations, explains, because the decode of ``best == a`` lies inside synthesized logic that has no register name.

Registers, clocks and scan
--------------------------

Every new register is free, so it goes on a register leaf of its own domain (``core_leaf`` for ``clk_core``, ``bus_leaf`` for ``hclk``), never on a clock-gate copy, a macro leaf or a controller branch, and only on a leaf with fewer than the tree's 32 sinks.
Each register starts beside its sibling bit, except the four ``config_process`` bits, which start at the centroid of the 32 lag registers that they gate.
Each new register goes into a chain of its own domain in front of a flop that has a flop ahead of it, so it is neither first nor last in the chain.
A flop on the same leaf is taken first, since a shift path under one leaf sees no skew. An earlier trial without that rule left ``u_fold_ctrl.active[289]/SI`` at -12 ps at FF behind a new register 48 ps earlier on another leaf.
The chain table gets the new lengths (chains 4 to 7 and 15).

Repair, legalization and routing
--------------------------------

flow/antenna_eco.sh runs one session for each step:

#. extraction of the frozen routed database into a SPEF,
#. the edit, which records every net's pins and wires and every cell's place first, legalizes the new cells with every old cell locked and two sites clear on each side, and stops if an old cell moved,
#. repair in func at SS, TT and FF: ``repair_design`` with 20% of slew margin, ``repair_timing`` for setup, and hold with 8 ps of margin,
#. hold repair in shift and in capture, at SS and at FF, one session each, with 5 ps of margin,
#. global routing of the changed nets, which destroys their wires and hands the list to flow/eco_route.tcl.

A net is changed when it is new or its pins differ from the frozen database, a net that only gains loads included (a clock leaf with a new register, for example).
Changed nets are estimated from placement and every other net keeps its extraction, so each session times the edit on the routed block as it stands.
Repair may touch only the cone: the new cells, every cell on a changed net and the cells behind buffers and inverters of those nets.
Everything else is dont_touch, and hold is repaired only at endpoints in the cone.
The frozen block already sits inside the repair margin (hold +5.7 ps at FF in run 24's sign-off, against 8 ps), so a repair of the whole block would touch nets far from the change.
An endpoint that repair leaves on the extraction gets a buffer in front of its pin.

flow/eco_route.tcl then routes only the changed nets, as the routed ECO stage does, and its timing check covers setup and hold.
The closing check (flow/antenna_eco_check.tcl) then times func, shift and capture at SS and at FF, each in a session of its own on the routed extraction, and fails on any setup or hold miss and on any slew or capacitance violation at a pin of a changed net.
It was seen to fail once on purpose: ``make eco-check-fault`` gives it ``clk_core`` at 900 ps.

Bounds on the change
--------------------

The ECO's configuration bounds three of the frozen check's figures (signoff/lishui_acq_eco.toml).

``cells_added`` is at most 650.
The edit is bounded by the RTL difference: 16 registers, at most two gates (one for each polarity) on each of the 224 masked register bits, at most 30 gates for ``best_enabled``, at most four cells for each of the 16 copied register cones with one OR and one inverter for the reset of 1, and 15 for the read decode.
That is 578 cells at most, and 72 more allow for repair buffers, about one for every five changed nets.
Runs 24e and 27 each added 374 in the edit and 42 in repair, 416 in all.

``cells_moved`` is at most 20.
The edit stops if an old cell moves, and repair legalizes only new and resized cells, so only a resized old cell can move. Runs 24e and 27 moved none.

``nets_rerouted`` is at most 1,200.
The change touches about 800 nets (790 in run 24e: the new nets, the nets whose loads moved and the clock, scan-enable and chain nets of the new registers), and 50% more allows for old nets that routing tears up at markers.
Sign-off counted 947 in run 24e and 950 in run 27.

Figures
-------

These come from run 27, one ``make signoff`` of commit ``ac6e761`` from a clean clone that built release 1.3 and then the ECO on it (run record "Antenna enable ECO runs", section Run 27).
Run 24e, the first ECO on a copy of run 24's build, gave figures within 2 ps and 0.1 mW of these (same record).

=============================  ==================  ==================
figure                         release 1.3         release 1.4
=============================  ==================  ==================
setup, func at SS              +37.5 ps            +36.3 ps
setup, capture at SS           +46.1 ps            +46.7 ps
hold at FF                     +5.0 ps             +5.5 ps
static IR drop, VDD            1.19% (8.33 mV)     1.19% (8.33 mV)
power on the workload          115.4 mW            115.5 mW
routed utilization             55.74%              55.81%
cells added, removed, moved                        416, 11, 0
nets rerouted                                      950
=============================  ==================  ==================

The estimator's paths take the new gates at 1 GHz.
The closing check puts the worst func setup at SS at +47.7 ps and the worst hold at FF at +4.0 ps (shift), and sign-off puts them at +36.3 ps on the same input path as release 1.3 (``res_ready``) and at +5.5 ps.
The mask bits of ``config_process`` sit among the lag registers, so the masked lag outputs add one OR or NOR to the multiplier's operand path and no long wire.

runs/eco_change.png shows where the cells went: the gates and the mask registers in the estimator band, the ``config_registers`` bits beside the register file, and the removed inverters beside fold RAM 3A.
