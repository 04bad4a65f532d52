Lishui-ACQ chip integration
===========================

Lishui-ACQ is one flat hard block, ``lishui_acq``, placed once on the chip.
Its ADC port on the west edge faces the four-channel radio front end, and its result port on the east edge faces the ranging engine.
It takes the ADC streams on ``clk_adc``, computes on ``clk_core`` at 1.000 GHz and is configured over AHB-Lite on ``hclk``.
What the block does at its ports is specified in the interface description, and the scan and capture sequences in the scan and clock control description.

This page describes release 1.3, the layout of run 24, whose whole sign-off ended SIGNOFF PASS (run record "Whole sign-off runs", section Run 24).
Figures come from run 24, the last whole build in the table of Runs (a clean ``make signoff`` of commit ``e13c125``), unless a row names another run.
Release 1.4 adds the antenna enable as an ECO on run 24's database and keeps its outline, pins and LEF abstract (see Release 1.4 below).

Outline
-------

The outline is a rectangle with its origin at its south-west corner.
The figures below are read from the LEF of run 24's final build (``make views``), which is the reference.

==========  ====================================  ===========
box         corners (um)                          size (um)
==========  ====================================  ===========
die         (0, 0) to (301.536, 190.080)          301.536 x 190.080
core        (2.160, 2.160) to (299.376, 187.920)  297.216 x 185.760
==========  ====================================  ===========

Signals use M1 to M7, and M8 and M9 carry the supply mesh and its bump connections.
There is no pin on the south edge.

Pin map
-------

Every signal pin sits on the die edge with a 0.192 um pitch, as a 0.084 x 0.024 um rectangle on M4 on the west and east edges and a 0.024 x 0.084 um rectangle on M5 on the north edge.
Positions are pin centres, from the same LEF as the outline.

=====  =====  ====  =========================================================================  ========================
edge   layer  pins  ports, in order of rising coordinate                                       coordinate (um)
=====  =====  ====  =========================================================================  ========================
west   M4     99    ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_data[0]`` to ``[95]``     y 74.652 to 93.468
north  M5     88    ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``hwrite``, ``htrans``,       x 123.996 to 140.700
                    ``hsize``, ``haddr``, ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``,
                    each bus from bit 0
north  M5     39    ``rst_core_n``, ``clk_core``, ``clk_scan``, ``test_mode``, ``scan_en``,     x 153.372 to 160.668
                    ``test_occ_sel``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
east   M4     50    ``res_data[0]`` to ``[47]``, ``res_valid``, ``res_ready``                  y 96.732 to 106.140
=====  =====  ====  =========================================================================  ========================

The west pins face the ADC, and the east pins face the ranging engine at about half the block's height.
The clock pins (``clk_adc``, ``clk_core``, ``hclk``, ``clk_scan``) have their clock controller or test mux right behind them, so the chip's clock wire should end at the pin.

Supplies
--------

The block has one supply, ``VDD`` at 0.70 V, and ``VSS``.
Both are block pins on M9, vertical straps 1.6 um wide that run the core's full height.
``VSS`` straps start at x = 4.86 um and ``VDD`` straps at x = 8.06 um, and each net repeats every 10.8 um.

The grid is fed from above by bumps on a 25 um grid starting at (12.5, 12.5) um, ``VDD`` and ``VSS`` alternating in a checkerboard, which gives 84 bumps of 16 um wholly on the die of run 24's outline.
Each bump feeds every M9 strap of its own net that it covers, at three points 5 um apart.
These feed points are listed in ``signoff/lishui_acq.power.toml`` (201 on ``VDD``, 189 on ``VSS``), and sign-off's drop analysis assumes an ideal supply at each of them.
The power-grid stage writes exactly this file (``make power-sources`` copies it into signoff/), counting only bumps whose 16 um pad lies wholly on the die.
The chip's bump map must land a bump of the right net on each of these points.

IR drop
-------

The specification allows a static drop of 3% of the supply per rail (21 mV).
Since the drop of the chip's grid and package adds to the block's own, the limit has to be shared between the chip and the block.

=================  =====  =======  ================================================
share              drop   mV       from
=================  =====  =======  ================================================
chip               1.81%  12.67    the supply to the block's feed points
block (run 24)     1.19%  8.33     the feed points to the cells, worst of two rails
total              3%     21       the specification's limit per rail
=================  =====  =======  ================================================

The block's figure is at the 115.4 mW of the testbench workload (run 24).
The chip's share holds only while the chip keeps every feed point within 12.67 mV of the supply at that current.

Sign-off writes the voltage at every cell supply pin to ``ir/NET.voltage.csv`` in its output folder.
``python3 scripts/ir_map.py build/signoff/lishui_acq/ir runs`` draws one picture of each rail from those files (``runs/ir_VDD.png`` and ``runs/ir_VSS.png``), coloured from no drop to the rail's worst, with macros and blockages left grey.

Clocks
------

The four clocks are asynchronous to each other, and every crossing between them is synchronized inside the block.

=============  ===============  ===========  ===============================================
clock          source           frequency    insertion from the pin at SS (run 24)
=============  ===============  ===========  ===============================================
``clk_core``   chip PLL         1.000 GHz    280.4 to 339.9 ps
``clk_adc``    ADC, forwarded   499.2 MHz    159.9 to 190.3 ps
``hclk``       SoC fabric       200 MHz      179.8 to 219.4 ps
``clk_scan``   test controller  100 MHz      280.6 to 331.2 ps to the clk_core registers in shift
=============  ===============  ===========  ===============================================

``clk_adc`` arrives with the ADC data, and the ADC inputs are timed against the pin, so the chip must route ``clk_adc`` and ``adc_data`` as one source-synchronous bundle from the front end.
The specification's insertion budget is 350 ps, and every clock meets it in every mode at SS and FF.

Resets
------

All three resets are active low.
``rst_core_n`` and ``rst_adc_n`` can be asynchronous at the pin, and ``hresetn`` must be released on an ``hclk`` edge, as AMBA requires.
Every clock must run during a reset, because the reset synchronizers are plain flops with the reset on D.

==============  ===========================================
reset           minimum length
==============  ===========================================
``rst_core_n``  3 ``hclk`` plus 3 ``clk_core`` cycles (18 ns)
``rst_adc_n``   3 ``clk_adc`` plus 3 ``clk_core`` cycles (9.01 ns)
``hresetn``     3 ``hclk`` cycles (15 ns)
==============  ===========================================

What each reset clears, alone and together, is in the interface description (Resets).

Constraints
-----------

The block is timed in three modes, each with its own SDC in constraints/.
Each file defines the clocks at the block pins, the port budgets and the exceptions for the crossings, with 5% OCV and 3% setup uncertainty.
The port budgets are the delays outside the block, so a chip path to or from a port must fit in what is left of the period.

=========  ==================  ============================================  ===============================================
mode       file                case analysis                                 port budgets outside the block
=========  ==================  ============================================  ===============================================
func       ``func.sdc``        ``test_mode`` 0, ``scan_en`` 0,               ADC inputs 100 to 800 ps after ``clk_adc`` at the
                               ``clk_scan`` 0                                pin, ``res_data`` and ``res_valid`` 500 ps out,
                                                                             ``res_ready`` 450 ps in, AHB 2.25 ns each way
shift      ``shift.sdc``       ``test_mode`` 1, ``scan_en`` 1                every port 4 ns on ``clk_scan``
capture    ``capture.sdc``     ``test_mode`` 1                               the functional budgets on each domain's capture
                                                                             clock, scan ports 4 ns on ``clk_scan``
=========  ==================  ============================================  ===============================================

In functional mode the scan ports have 4 ns against a virtual ``clk_scan``, since the tester holds the pin low outside test.
``rst_core_n`` and ``rst_adc_n`` are bounded to 1 ns inside the block, and ``test_occ_sel`` to 10 ns in the test modes, with no hold relation, since they are asynchronous or static.
``rst_core_n`` also closes the result port at the pin, so the timing models have an arc from ``rst_core_n`` to ``res_valid``.
When ``rst_core_n`` falls asynchronously, ``res_valid`` falls at any point of a ``clk_core`` cycle and without a transfer, so the ranging engine's port logic must be reset by the same ``rst_core_n``, or must synchronize its view of ``res_valid`` falling, and chip timing of that arc needs ``rst_core_n`` asserted on a ``clk_core`` edge.
In func and capture that path, with the 500 ps outside ``res_valid``, fits in the same 1 ns, and in shift it is bounded to 10 ns.
Every exception has its reason beside it in the SDC.

The timing model describes the block at its ports under these constraints.
Its checks at the ports assume that the chip meets the budgets above, and the paths inside stay covered by the block's own sign-off.

Views
-----

Every view is built from the final database into ``build/lishui_acq/`` by ``make views``, which ``make signoff`` runs too.
Paths below are under that folder.

=============================  ===============================================  ===========  ==================
view                           file                                             corners      made by
=============================  ===============================================  ===========  ==================
layout                         ``final.gds``                                    none         ``make gds``
abstract                       ``views/lishui_acq.lef``                         none         ``make views``
timing model, func             ``views/lishui_acq_func_{slow,fast}.lib``        SS, FF       ``make views``
timing model, capture          ``views/lishui_acq_capture_{slow,fast}.lib``     SS, FF       ``make views``
netlist                        ``views/lishui_acq.v``                           none         ``make views``
netlist with supplies          ``views/lishui_acq_pg.v``                        none         ``make views``
parasitics                     ``views/lishui_acq_{max,min}.spef``              max, min RC  ``make views``
constraints per mode           ``views/lishui_acq_{func,shift,capture}.sdc``    none         ``make views``
=============================  ===============================================  ===========  ==================

Each timing model is written in a session of its own corner from the mode's constraints without their input driver and output load, so the chip adds its own.
Shift has no model, because its three scan clocks are one clock at the ports and the hold exceptions between them would cover every shift path.
The chip times shift from the netlist and the SPEF with the shift constraints.
The platform's extraction rules hold one corner only, so the maximum and minimum SPEF files carry the same values.
The constraint views are written by OpenSTA after each mode has been read on the final database, so the port budgets that the repository's constraints derive from the mean clock arrival stand in them as plain input and output delays on reference pins.
``make views`` also compares a few arcs of each model with full timing of the block (input setup, output delay and each clock's insertion) and fails above 5 ps. The run record "Hand-off views and IR-drop maps" has the comparison of run 20's database in its section Comparison.

Release 1.4
-----------

Release 1.4 is run 27's antenna enable ECO, built by one ``make signoff`` on the same run's release 1.3 routed database (Lishui-ACQ antenna enable ECO).
Its outline, pin map, supplies and bump feed points are release 1.3's. Sign-off's frozen check compared its pins, pin order and outline with that release 1.3 database, and its LEF abstract is byte for byte the same as run 24's and run 27's release 1.3 abstract.
At tag v1.4, ``make eco-views`` writes its views under the same names into ``build/lishui_acq_eco/``, and the chip must take the timing models, netlists, SPEF and constraints from there, since 416 cells were added and 11 removed.
Each of its four timing models passed the comparison with the block's own timing.
Its scan chain description is ``build/lishui_acq_eco/chains.txt``. Chains 4, 5, 6, 7 and 15 are 982, 978, 976, 976 and 591 flops long, and every other chain is unchanged.
Software tells the two releases apart by ``ID`` (0x41435101 for release 1.3, 0x41435102 for release 1.4), and must write ``CTRL`` as 0x000000F1 on release 1.4 to keep all four antennas.

Release 1.5
-----------

Release 1.5 is rebuilt from its RTL for new base layers, with release 1.4's function (the antenna enable is now in the RTL) and 872 spare cells for metal-only changes (specification, section Spare cells).
Nothing changes at the pins.
The floorplan keeps release 1.3's die and core as fixed figures, and the floorplan check compares the outline, every pin's layer and shape, and the pin order on each edge with a table written from release 1.3's routed database; it passed on the final databases of runs 29, 30 and 32 (run 32 is the release).
The LEF abstract of run 32 differs from release 1.3's (run 27) in one figure only: the obstruction that covers the block on every layer, M1 to M9 and the implant and threshold layers, starts at y = 2.005 um instead of 1.561 um, because the lowest shape sits elsewhere. Both lie below the core, which starts at y = 2.160 um, and the south edge has no pins. Every pin and the size are unchanged.
The supplies and the bump feed points are unchanged.
The timing models, netlists, SPEF, constraints and the scan chain description must all be taken again from release 1.5's build, since the netlist is new.
The spare flops are on the scan chains of their domains, so the chain lengths change (``build/lishui_acq/chains.txt``).
``ID`` reads 0x41435102 as in release 1.4 (interface description, section AHB-Lite registers).
The GDS is written without time stamps, and its sha256 is given in the release note, so that a rebuild can be compared with it byte for byte.

Release 1.6
-----------

Release 1.6 adds ``STATUS[4]`` ``RESULT_FULL`` and ``ID`` revision 3 to release 1.5 as a metal-only change from its spare cells (Lishui-ACQ result-full ECO).
Nothing changes at the pins, and the LEF abstract is release 1.5's byte for byte.
The base layers are release 1.5's, and only M1 to M4 and V1 to V3 differ in the GDS, which has its own sha256 (release note, section Release 1.6).
The chip must still take everything else again from ``build/lishui_acq_metal/``:

- the GDS;
- the netlist for LVS, because 17 spare cells are reconnected and chip LVS with release 1.5's netlist fails at every one of their pins;
- the SPEF, for the 32 rerouted nets;
- the timing models, because the new gates sit on the paths from the AHB inputs to ``hrdata[0]`` and ``hrdata[4]``. In run 33's models against run 32's, the arcs of ``hwdata[4]`` (through the read bypass) moved by up to 50.8 ps at SS, those of ``hsel``, ``hready``, ``htrans[1]`` and ``hwrite`` by up to 17.9 ps and ``haddr[2]``'s by up to 20.3 ps, against a 5 ns ``hclk``, and every other arc by less than 3 ps. The result port's arcs are held, because the flag is taken from the detector's register and not from the port;
- the constraint views, written again from the final database with the same constraints;
- new test patterns. The chains and their order are release 1.5's, but the two spare flops that hold the flag (``spare_cell_28_core_flop_0``, position 354 of chain 12, and ``spare_cell_35_bus_flop_0``, position 29 of chain 15) now capture functional state, where release 1.5's patterns expect their tied 0 (scan and clock control description, section Chain description).

Software reads ``ID`` 0x41435103 and can test ``STATUS[4]`` (interface description, sections Registers and Result-full flag).

Release 1.7
-----------

Release 1.7 is rebuilt from its RTL for the next revision of the chip, with release 1.6's function and registers (``ID`` 0x41435103) and with its power and area recovered.
Every SRAM and several register groups now run on clock gates that stop them while they are idle (specification, section Clock gates), and the outline is sized again from the content at 56% utilization (specification, section Floorplan).
The chip must take every view again from ``build/lishui_acq/``: GDS, LEF abstract, netlists, SPEF, timing models and SDC.

The outline is smaller, and the pins keep their edges and their order along each edge:

==========  ====================================  ===========
box         corners (um)                          size (um)
==========  ====================================  ===========
die         (0, 0) to (301.104, 187.920)          301.104 x 187.920
core        (2.160, 2.160) to (298.944, 185.760)  296.784 x 183.600
==========  ====================================  ===========

=====  =====  ====  =============================================  ====================
edge   layer  pins  ports                                          coordinate (um)
=====  =====  ====  =============================================  ====================
west   M4     99    ADC port, as in the pin map above              y 72.540 to 91.356
north  M5     88    AHB-Lite, as above                             x 123.804 to 140.508
north  M5     39    core clock, reset and test, as above           x 153.180 to 160.476
east   M4     50    result port, as above                          y 96.732 to 106.140
=====  =====  ====  =============================================  ====================

The bumps stay on the same 25 um grid from (12.5, 12.5) um, and the smaller die loses none of them, so the feed points are release 1.6's 201 on VDD and 189 on VSS.

The figures of this section are run 41's, which is not signed off: its sign-off is open on the die goal alone (run record "Release 1.7 runs", section Run 41).

- Power on the workload is 95.9 mW at TT (release 1.6: 115.6 mW), 58 mW of it the specification's stated SRAM power, and the static drop 1.21% on VDD (8.5 mV). The bump feed points are release 1.6's.
- ``clk_core`` insertion at SS is 279.5 to 338.5 ps, ``clk_adc`` 164.7 to 192.1 ps and ``hclk`` 173.8 to 200.1 ps, so the chip's clock budget is as before within the 350 ps of the specification.
- The timing models, netlists and SPEF change with the new gates and the new placement. The models gain an arc from ``rst_core_n`` to ``res_valid`` (section Constraints), and the SDC views are written again from the same kind of constraints.
- The test patterns must be generated again from release 1.7's netlist. The chains are stitched again by placement, still 16 with one domain each (15,602 scan flops in run 41, chains of 1,007 or 1,008 flops on ``clk_core``, 904 on ``clk_adc`` and 596 on ``hclk``), and the scan and clock control description's chain file comes from release 1.7's final database.

Software sees release 1.6's registers, with ``ID`` 0x41435103.

Open items
----------

``signoff/pending`` lists release 1.7's die goal (56,583 um2 in run 41 against 55,000 um2), which is open, and release 1.7 is not signed off.
