Lishui-ACQ result-full ECO
==========================

Release 1.6 is release 1.5 with ``STATUS[4]`` ``RESULT_FULL`` and ``ID`` revision 3 (Lishui-ACQ interface, sections Registers and Result-full flag), made in metal only from release 1.5's spare cells.
At tag ``v1.6`` main kept release 1.5's RTL, constraints and flow, so ``make`` rebuilt release 1.5's routed database, and the change was a patch and a script on that database with a sign-off of its own.
``eco/result_full.patch`` held the change of RTL, model, testbench and cases, and ``make`` applied it to a copy of the sources in ``build/lishui_acq_metal/src``.
Since release 1.7 the change is part of main's sources, and the scripts, patch and configuration named in this note are found at tag ``v1.6``.
This note gives the netlist trace, the gates and the spares that make them, the bounds on the layout change, the routing and the figures.

Function
--------

``acq_status_t`` gains ``result_full`` as its first field.
The struct is packed with its first field in the most significant bits, so the new field is bit 197 and every existing snapshot and status register keeps its name and bit index.
The detector passes its ``spare_valid`` register out, ``lishui_acq`` puts it into the status, and the register file reads ``status_registers.result_full`` as ``STATUS[4]`` and returns ``ID`` 0x41435103.
The detector's port keeps the register's name, because synthesis names a register after the output port it drives, and a port named ``result_full`` renamed ``u_detect.spare_valid``.
Synthesis of the patched RTL keeps every one of release 1.5's 15,157 register names and adds ``u_regs.status_snapshot[197]`` and ``u_regs.status_registers[197]``.

Trace of release 1.5's netlist
------------------------------

Synthesis keeps register names only, so the nets that the change joins are found by function.
``scripts/eco_trace.py`` reads release 1.5's routed netlist and DEF, takes each cell's function from the kit's Liberty, and treats ports and register outputs as free inputs.
It computes random-vector signatures of every net in the fan-in of the register file's registers and of ``spare_valid``, matches them against the functions below in both polarities, and confirms every match by evaluating both over all input values.
A second pass gives the full truth table of every small net built from the AHB inputs and the handshake registers.
The edit reads both tables, so no net is named in it.

======================================  ========================================  ========================================
function                                release 1.5                               taken from
======================================  ========================================  ========================================
snapshot capture enable                 one net and 13 buffered copies            the copy nearest the snapshot's cluster
arrival enable                          inverted, one net and 10 copies           the copy nearest the register's cluster
handshake reset                         inverted, one net and 6 copies            the copy nearest the register's cluster
read load (``transfer & ~hwrite``)      one net and copies, both polarities       the NOR2 at the AHB pins
``haddr[11:2] == 0`` (``ID``)           one net and a copy                        the NOR2 at the AHB pins
``haddr[11:2] == 2`` (``STATUS``)       not a net                                 made from three nets (below)
``hrdata[0]`` and ``hrdata[4]`` D       ``hresetn & (load ? data : hold)``        an input of their OA21 and OA211
``spare_valid``                         register                                  its QN
======================================  ========================================  ========================================

``haddr[11:4] == 0`` is a net of its own in release 1.5, but it is routed on M5 and M6.
Rerouting it would change those layers, so the edit builds it again from ``haddr[4]`` and ``haddr[11:5] == 0``, whose wires stay on M1 to M4, and the edit takes every function from a copy with wires on M1 to M4 only.

Both ``hrdata`` D functions are ``hresetn & (load ? read data : hold)``.
``hrdata[0]``'s OA21 has the hold term (``~load & Q``) on A2, which the load already gates off, so ``load & ID`` joins it there.
``hrdata[4]``'s OA211 passes its A2 input only while the load is high, so ``STATUS & RESULT_FULL`` joins A2 without the load.

Gates
-----

``flow/metal_edit.tcl`` chooses for each group the nearest cluster that holds the cells it needs and keeps one more of each free, so that no cluster gives away its last cell of a kind.
The floorplan check measures reach kind by kind to free spares, and an AOI22, which a cluster holds once, would have left that neighbourhood 44.3 um from the next one.
Spare flops are SDFHx1, with QN only, so each hold mux works on QN values and gives the complement of the next value.

=============================  =======  =================================================  ==========
spare                          cluster  function                                           reach (um)
=============================  =======  =================================================  ==========
``spare_cell_28_core_flop_0``  28       ``status_snapshot[197]``                           -
``spare_cell_28_inverter_0``   28       capture enable, inverted                           17.0
``spare_cell_28_mux_0``        28       AO22: capture ? ``spare_valid`` QN : own QN        17.0
``spare_cell_28_inverter_1``   28       snapshot D                                         -
``spare_cell_35_bus_flop_0``   35       ``status_registers[197]``                          -
``spare_cell_35_inverter_0``   35       arrival enable, from its inverted net              27.9
``spare_cell_35_mux_0``        35       AO22: arrival ? snapshot QN : own QN               26.1
``spare_cell_35_inverter_1``   35       handshake reset, from its inverted net             27.8
``spare_cell_35_nor_0``        35       status D, cleared by the handshake reset           -
``spare_cell_14_nand_0``       14       NAND of read load and ``ID`` decode                13.4
``spare_cell_14_nor_0``        14       ``haddr[11:4] == 0``                               14.5
``spare_cell_14_nand_1``       14       NAND of that and ``haddr[3:2] == 2`` (``STATUS``)  15.5
``spare_cell_19_inverter_0``   19       ``hrdata[0]``'s hold term, inverted                6.6
``spare_cell_19_nand_0``       19       hold term or (load and ``ID``), to the OA21's A2   6.6
``spare_cell_19_nor_0``        19       ``STATUS`` and ``RESULT_FULL``                     -
``spare_cell_19_nor_1``        19       NOR with ``hrdata[4]``'s data term                 25.6
``spare_cell_19_inverter_1``   19       their OR, to the OA211's A2                        12.7
=============================  =======  =================================================  ==========

Reach is a spare's longest link to release 1.5's logic: over its pins, the distance to the nearest cell on that pin's net that is not a spare.
The two flops keep their clock, scan enable and chain position, so the chains and their description do not change.
Their QN outputs were already on the chains, and gain the new loads.

The snapshot flop (cluster 28, on ``core_leaf_196`` with ``spare_valid``) loads ``spare_valid`` while the capture enable is high.
The status flop (cluster 35, the only cluster with ``hclk`` flops) loads the snapshot on the arrival enable and clears on the handshake reset, like every other status register.
The crossing between them is declared in the sign-off configuration like the other status bits.

Bounds on the change
--------------------

No cell is added, removed, moved or resized, and no fill changes.
A net is rerouted when it is new or its pins change, or when the router must move it to keep its rules beside a rerouted net (below).
The gate map gives 15 new nets, 13 existing nets that gain or lose loads (the 8 traced nets, the two ``hrdata`` inputs that move, ``spare_valid``'s QN and the two spare flops' QN), and the tie nets of the four clusters, which makes 32.
The bound on nets rerouted in the sign-off configuration is 40: those 32 and up to 8 old nets beside them.

Routing
-------

The change is routed on M1 to M4 with every other net held.
``flow/metal_route.tcl`` reads the edited DEF, turns every net outside the change into a special net whose shapes are its old wires, and routes the changed nets with the top layer at M4.
The router can neither move nor rip up a special net, and sees its wires as obstructions.
A database read back from ``.odb`` stops the router once nets are made special, so that session starts from the DEF.
``flow/metal_wiring.py`` copies the changed nets' wiring out of that session's DEF, and ``flow/metal_wires.tcl`` writes it into the edited database, so every other wire of the result is release 1.5's as stored.

The held copy is not exact: its boxes have shape type NONE, which the router extends by half a width at each end, and it lacks the old wires' RECT patches (run record "Result-full ECO runs", section Cause of the corner-spacing markers).
A new wire can therefore break corner spacing against an old one while the router sees none, so ``flow/metal_wires.tcl`` then runs the router's checker over the change's region.
A marker between a changed net and an old one puts the old net on a list of nets beside the change, and the routing starts again with those nets left regular, so that the router sees their wires by every rule and may move them.
Their wiring then goes back into the database with the change's.
Only old nets whose wires stay on M1 to M4 may join the list, and the stage gives up after six attempts.
Markers between old nets alone are release 1.5's, and the same check on release 1.5's database finds them too.

Sign-off configuration
----------------------

``signoff/lishui_acq_metal.toml`` includes the same locked limits and the shared tables, and names the patched synthesis as the netlist that equivalence compares with.
Its ``[frozen]`` table starts from release 1.5's final database and keeps the base layers, the clock tree, the ports, the pins, the pin order and the outline.
Its ``layers`` key names the layers that must stay as they were, M5 to M9 and V4 to V8.
Its goals hold cells added, removed, moved and resized at 0 and nets rerouted at 40.
The crossing from the snapshot flop to the status flop is declared as the other status bits are, qualified by the status handshake.
An early equivalence run on run 33's database paired the two spare flops with ``u_regs.status_snapshot[197]`` and ``u_regs.status_registers[197]`` by itself (15,159 registers' clocks proved), so no entry names them.

Figures
-------

The figures are those of run 35, one clean ``make signoff`` of both releases, and run 33, which built the change on a copy of run 32's release 1.5 build, gave the same (run record "Result-full ECO runs").

=======================================  ========================  ========================
figure                                   release 1.5 (run 32)      release 1.6 (run 35)
=======================================  ========================  ========================
setup at SS, func, capture, shift        +43.2, +53.3, +447.3 ps   +43.3, +53.2, +447.3 ps
hold at FF, TT, SS                       +7.7, +14.2, +22.6 ps     +7.7, +14.2, +22.6 ps
paths through the change, setup at SS                              +223.7 ps
paths through the change, hold at FF                               +25.0 ps
IR drop on VDD                           1.06% (7.39 mV)           1.06% (7.39 mV)
power on the workload                    115.6 mW                  115.6 mW
cells added, removed, moved, resized                               0
nets rerouted                                                      34 (bound 40)
spares used                                                        17 of 872
=======================================  ========================  ========================

The change adds no path that binds: the worst setup and hold of the block are release 1.5's paths, and the AHB input arcs to ``hrdata`` move by up to 50.8 ps against a 5 ns ``hclk`` (chip integration notes, section Release 1.6).
The routing ran at 7 threads, alone, in three attempts of 1:49 to 2:25 each, with a peak of 5.0 GB.
