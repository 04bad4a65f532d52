Hand-off views and IR-drop maps
===============================

``make views`` writes the block's hand-off views from the final database into ``build/lishui_acq/views``.
We ran its recipes on the routed database of run 20 (commit bd2b7d5), whose ``final.odb``, ``final.v``, ``final.def``, ``final.gds``, ``8_route.odb`` and sequential libraries were copied into a fresh build folder.
The scripts were those of commit 7274f91 (the first pass of the models had the func rows before it), run as ``make -o build/lishui_acq/final.odb -o build/lishui_acq/final.gds THREADS=4`` one target at a time, so that no stage upstream of the views ran again.
The GDS is run 20's own and was not streamed again.

Views
-----

Each timing model is written in an OpenROAD session of its own, with only its corner's libraries loaded, from constraints without ``set_driving_cell`` and ``set_load`` (flow/views_sdc.tcl).
Shift has no model, for the reason given in the Makefile.

================================  =========  =========  ===========  ==============================================
file                              size       wall time  peak memory  contents
================================  =========  =========  ===========  ==============================================
``lishui_acq.lef``                46 kB      59 s       1.14 GB      278 pins (149 on M4, 127 on M5, VDD and VSS
                                                                     on M9), obstructions on M1 to M9
``lishui_acq.v``                  40 MB                              netlist, equal to ``final.v``
``lishui_acq_pg.v``               59 MB                              netlist with supply connections
``lishui_acq_max.spef``           158 MB                             maximum RC corner
``lishui_acq_min.spef``           158 MB                             minimum RC corner, the same extraction
``lishui_acq_func_slow.lib``      205 kB     72.9 s     1.83 GB      func, SS, maximum RC
``lishui_acq_func_fast.lib``      204 kB     72.7 s     1.83 GB      func, FF, minimum RC
``lishui_acq_capture_slow.lib``   208 kB     86.1 s     1.80 GB      capture, SS, maximum RC
``lishui_acq_capture_fast.lib``   208 kB     80.6 s     1.80 GB      capture, FF, minimum RC
``lishui_acq_MODE.sdc``           5 to 7 kB  0.05 s                  copies of constraints/ for func, shift and
                                                                     capture
================================  =========  =========  ===========  ==============================================

One session writes the abstract, both netlists and both SPEF files, so its time and memory stand on the first row.
The LEF check took 3.2 s (0.64 GB) and each comparison 0.1 s.
The abstract also covers the threshold implant layers (LVTN to SLVTP) whole.

The platform's extraction rules hold a single corner, so the two SPEF files differ only in their date line, as in sign-off's own extraction.
The mode constraints in the repository compute the port budgets against the mean clock arrival with sign-off's helper procedures.
The SDC views are therefore written by OpenSTA (flow/views_constraints.tcl) after it has read each mode on the final database, so they hold only plain commands with the budgets resolved to reference pins.
In this record they were written from run 20's database as a one-off test (884 lines for shift); the timing models above did not use them.

Comparison
----------

flow/views_compare.tcl reads each model on its own, instantiates it in a wrapper with every pin on a port, and times it in OpenSTA against the block's figures from the model's own session.
The rows are each clock's earliest and latest insertion at its registers, the setup and hold of one input per interface at zero input delay, and three clock-to-output slacks at zero output delay.
Both sides leave out the derates and the clock uncertainty, since write_timing_model does.
A row fails beyond 5 ps or when either side has no figure.

The first pass of the four comparisons failed in func only::

    output         scan_out[14]   clk_adc        9728.3     1562.4  -8165.9  FAIL
    COMPARE FAIL lishui_acq_func_slow: 1 of 15 beyond 5.0 ps or missing

The block's figure for ``scan_out[14]`` is bound by the functional constraints' ``set_max_delay 10000 -ignore_clock_latency`` to the scan outputs, which no Liberty model can carry, while the model gives the register's real clock-to-output.
The row was a poor choice rather than a fault of the model, so func now compares ``res_data[0]`` on ``clk_core`` in its place.
The chip must still apply the scan ports' functional exceptions itself.
After that change all four models pass, for example at SS in func::

    figure         port           clock        block ps   model ps  diff ps  verdict
    insertion_max  clk_core       clk_core        385.1      385.1     -0.0  PASS
    insertion_max  clk_adc        clk_adc         196.8      196.8     -0.0  PASS
    setup          adc_data[0]    clk_adc        2005.4     2005.4      0.0  PASS
    hold           res_ready      clk_core       -238.0     -238.0      0.0  PASS
    output         res_valid      clk_core        455.2      458.5      3.2  PASS
    COMPARE PASS lishui_acq_func_slow: 15 figures within 5.0 ps

==============  =========  =====================  ===============================
model           rows       largest difference     clk_core insertion (ps)
==============  =========  =====================  ===============================
func, SS        15 pass    3.2 ps (res_valid)     293.7 to 385.1
func, FF        15 pass    3.5 ps (res_valid)     201.1 to 260.7
capture, SS     15 pass    3.2 ps (res_valid)     293.8 to 385.1
capture, FF     15 pass    3.5 ps (res_valid)     201.1 to 260.7
==============  =========  =====================  ===============================

The outputs differ by up to 3.5 ps because the model's clock-to-output is a table in load, read between its 5.76 and 11.52 fF points at the 10 fF load.
These insertion figures carry no derate, which is one reason why they lie below sign-off's 327.7 to 409.8 ps for ``clk_core`` at SS.

tests/cases/views_model holds a copy of the func model at SS with 25 ps added to the latest ``clk_core`` insertion and to the rising setup of ``adc_data[0]``, as a clock port's driving cell would add.
``make views-fault`` runs the comparison on it and passes only if exactly those rows fail::

    insertion_max  clk_core       clk_core        385.1      410.1     25.0  FAIL
    setup          adc_data[0]    clk_adc        2005.4     1992.1    -13.2  FAIL
    COMPARE FAIL lishui_acq_doctored: 2 of 15 beyond 5.0 ps or missing

The setup row moves by only 13.2 ps because the falling constraint, which was not changed, now limits it.
With the undoctored model in its place the target fails, as it should.
The LEF check (flow/views_lef_check.tcl) was seen to fail once on a copy of the abstract without the ``res_valid`` pin and the M3 obstruction, with ``LEF FAIL ...: no pin res_valid; no obstruction on M3``.

Not checked
-----------

- No chip-level flow read the LEF, the netlists or the SPEF, and no model was used in a chip's timing.
- The comparison covers 15 rows a model, not every port, and only rising-edge insertion.
- The SRAMs have a typical view only, so any arc through a macro is an estimate at both corners.
- Neither netlist was simulated or checked against the layout here.
- Run 20 did not sign off (run record "Whole sign-off runs", section Run 20), so the views describe a block with open setup, hold and DRC misses.

IR-drop maps of run 32
----------------------

runs/ir_VDD.png and runs/ir_VSS.png are now drawn by ``python3 scripts/ir_map.py`` from the ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` that sign-off wrote in run 32 (commit 316563e, release 1.5), on the workload's 115.6 mW at TT.
The worst drop is 7.39 mV on VDD (1.06%), at the filler ``FILLER_487_1161`` at (64.9, 133.7) um, at a row's end beside the fold 1 column, and 6.53 mV on VSS (0.93%), at the clk_core tree buffer ``core_level_0_47`` at (255.0, 44.8) um.
Both are below run 24's worst (8.33 mV and 7.64 mV), whose peak sat at a trunk buffer at the start of a row.

.. image:: ir_VDD.png

.. image:: ir_VSS.png

IR-drop maps of run 24
----------------------

Run 24's maps were drawn by ``python3 scripts/ir_map.py`` from the ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` that sign-off wrote in run 24 (commit e13c125), on the workload's 115.4 mW at TT.
Each was coloured from no drop to that rail's worst, with the macros and the blockage between them in grey.
The worst drop was 8.33 mV on VDD (1.19%) and 7.64 mV on VSS (1.09%), both at the clk_core trunk buffer ``core_level_2_0`` at (128.6, 53.2) um, the same buffer at the start of a row beside the fold 1 and fold 2 column as in runs 22 and 23.

IR-drop maps of run 23
----------------------

Run 23's maps were drawn the same way from the voltage files of run 23 (commit 74d665c), on the workload's 115.5 mW at TT, and are replaced by run 24's.

=====  ==============  =================  =====================
rail   worst drop      share of 0.70 V    at
=====  ==============  =================  =====================
VDD    10.14 mV        1.45%              ``place9278``
VSS    9.15 mV         1.31%              ``place9279``
=====  ==============  =================  =====================

Both worst points lie at (127.5, 55.3) um, at two placement buffers on the east edge of the fold 1 and fold 2 column, as in run 21 along the macros' edges.
The drop there comes from the clock trunk rather than from the buffers that the maps name.
In runs 21 to 23 a BUFx24 SLVT trunk buffer of clk_core sits at the first site of a row (x = 127.33 um), where the M1 rails start at the macro column and are fed from the east only: ``core_level_2_0`` at y = 55.08 um in runs 22 and 23, and ``core_level_1_3`` at y = 64.53 um in run 21.
The average drop is the same in runs 21 and 22 (1.51 mV on VDD), so the rise from 7.35 to 10.12 mV is local, and follows the trunk buffer that the tree stage put at the row start in run 22.
We read this from sign-off's voltage files and the final databases of runs 21 to 23, and did not run a trial with the buffer moved east.
Run 22's maps (1.45% and 1.30%, at the same points) and run 21's (1.05% and 1.00%, under a trunk node at (128.2, 64.6) um) were drawn the same way and are replaced too.

Pictures of run 24
------------------

runs/units.png and runs/clock_tree.png are generated by ``make pictures``, which ``make signoff`` runs, and are not edited by hand.
The committed files come from run 24's ``final.odb`` (commit e13c125).
Its legend counts 20,539 estimator cells, 19,723 combiner and detector cells and 202 cells that the walk does not reach, and its clk_core tree has 21 four-way nodes, 66 drive points, 196 leaf buffers, 453 clock gate leaves, 10 SRAM leaf buffers and 13,656 register clock pins.
The placement shares and the stage table below were read from run 23's pictures and were not measured again on run 24.
In run 24 the first and second correlators sit in band 0-1 and the third lies under the estimator at the south edge of band 2-3, and the worst drop point (``core_level_2_0``) is the same trunk buffer as in run 23.

.. image:: units.png

.. image:: clock_tree.png

Pictures of run 23
------------------

The pictures were first made by ``make pictures`` from run 23's ``final.odb`` (commit 74d665c) with the scripts of commit e25357b.
The build folder held only a link to that database, so the command was ``make -o build/lishui_acq/final.odb pictures``, which keeps make from rebuilding the stages in front of it.
The two OpenROAD sessions took 18.8 s (1.34 GB) for the cells and 7.9 s (1.11 GB) for the tree, and the two KLayout drawings 3.8 s and 2.3 s.

Cells by unit
~~~~~~~~~~~~~

units.png draws every standard cell at its placed box in the colour of its unit, with the legend in the order of the data flow and each unit's cell count.
Fold and correlator logic is dark for antennas 0 and 2 and light for antennas 1 and 3, and the largest units carry their name on the picture.
The SRAMs are labelled with their antenna and bank (bank A above bank B), and arrows mark the ADC port on the west edge, the result port on the east edge and the AHB-Lite port on the north edge.

Synthesis is flat, so only registers, clock gates and macros (15,495 cells) carry their RTL path and with it their unit.
Each of the other 74,157 cells takes the unit of the nearest named register or clock gate, counted in cells along signal nets, or the most common unit among those equally near.
The walk follows no clock, supply or scan-enable net and no net of more than 24 pins, because a broadcast such as a reset or a code tap would give its whole fanout the unit of its source.
Clock-tree, scan and port buffers are grey, and the 151 cells that the walk does not reach are light grey.

The data flow runs west to east as planned, from the ADC port registers in the ingest band through the fold and correlator bands to the estimator and the detector beside the result port.
The placement departs from the floorplan's columns in three places: the FIFO and the trim sit in band 0-1, two correlators are split between the bands, and the estimator fills most of band 2-3.

======================  ======  ===========================================
unit                    cells   where its cells are placed
======================  ======  ===========================================
ingest                  4,504   band 0-1 55%, ingest band 45%
fold 0 and 1            4,664   band 0-1 98%
fold 2 and 3            4,529   band 2-3 88%
correlator 0            5,458   band 0-1 98%
correlator 1            5,459   band 0-1 53%, band 2-3 47%
correlator 2            5,315   band 0-1 59%, band 2-3 41%
correlator 3            5,388   band 2-3 84%, estimator band 14%
correlator sequencer    5,781   estimator band 87%
co-phasing estimator    20,385  band 2-3 71%, estimator band 28%
combiner and detector   19,692  estimator band 81%, output band 18%
======================  ======  ===========================================

The sequencer's share is mostly the channel-response write path, in a strip west of the channel-response RAMs.

The clk_core tree
~~~~~~~~~~~~~~~~~

clock_tree.png draws every cell of clk_core's tree at its input pin, from the clock pin to the register and SRAM clock pins.
A straight line runs from each driver's output to each of its loads in the driver's colour, so the lines show the connections and not the routed wires.
A cell's stage is its place from the pin, and its role comes from the name that the tree stage gives it.
The root and its line are black, the trunk node red, the four-way levels orange and gold, the drive points green, the leaf buffers blue, the clock gate leaves cyan, and the SRAM leaf buffers, their lines and the SRAM clock pins purple.
The leaves' lines to their registers are left out, and the registers are faint grey dots.

=====  ==========================  =====  ===============================================
stage  role                        cells  name
=====  ==========================  =====  ===============================================
1      port buffer                 1      ``clk_core_buffer264`` (BUFx12f)
2, 3   clock controller            2      ``u_occ_core.u_fast_gate.u_icg``, ``u_occ_core.u_clock_or``
4      root buffer                 1      ``core_root`` (BUFx24)
5      trunk node                  1      ``core_level_3_0``
6      four-way level              4      ``core_level_2_*``
7      four-way level              18     ``core_level_1_*``
8      drive point                 70     ``core_level_0_*``
9      leaf buffer                 200    ``core_leaf_*``
9      clock gate leaf             483    ICGx5 copies under their functional gate's name
9      SRAM leaf buffer            10     ``core_macro_leaf_*``
=====  ==========================  =====  ===============================================

Behind the nine stages are 13,498 register clock pins and the 10 SRAM clock pins, each SRAM behind a leaf buffer of its own.
The trunk node sits at (165.1, 104.9) um, about 18 um from the core's centre, and the four nodes of stage 6 lie one in each quadrant.
There are 483 clock gate leaves against the plan's estimate of about 410.

Both four-way levels have the same role in the tree stage's naming, so they are told apart by stage, orange for stage 6 and gold for stage 7.
The port buffer, the controller and the root lie within 3 um of each other at the pin, so they show as the one black square of the root.
The controller's delay chain (13 BUFx4) and the six controller flops behind it are not drawn.

Not shown
~~~~~~~~~

- The unit of an unnamed cell is inferred from its connections. A hold or repair buffer between two units goes to the nearer one, and logic that serves two units goes to the one that reaches it from more cells at the same distance.
- Which register hangs on which leaf is not drawn, and neither are the clk_adc, hclk and clk_scan trees.
- No script checks the pictures, which were only looked at.
