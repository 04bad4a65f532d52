Lishui-ACQ releases
===================

Release 1.7
-----------

Release 1.7 rebuilds the block from its RTL for the next revision of the chip, with release 1.6's function and registers (``ID`` 0x41435103), its power and area recovered, and two mends of the RTL.
One ``make signoff`` builds it, with the routed ECO stage between detailed routing and the fillers.

**Release 1.7 is not signed off.**
Its layout is that of run 41 (run record "Release 1.7 runs", section Run 41), and its sign-off ended ``SIGNOFF OPEN lishui_acq (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
The die, 56,583 um2 against the release's goal of 55,000 um2, is the one open item, listed in signoff/pending with its cause after three measures.

Changes since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every SRAM and several register groups, the pending configuration set among them, run on clock gates that stop them while they are idle (specification, section Clock gates). Power on the workload is 95.9 mW against release 1.6's 115.6 mW.
- ``res_valid`` is low, and no word transfers, on every ``clk_core`` edge from one period after ``rst_core_n`` falls at the pin, and from power-up on while it is low. Before, a result waiting at the port could transfer, or be offered, on the two or three edges before the synchronized reset reached the buffer. The timing models gain an arc from ``rst_core_n`` to ``res_valid`` (chip integration notes, section Constraints).
- A set captured from ``hclk`` in the four ``clk_core`` cycles before a fold boundary no longer makes the core skip its take. The older pending set stays pending until the new one is offered, so the fold after the boundary runs with the set that software had seen accepted (interface description, section Configuration transfer).
- The outline is sized from the content at 56%: die 301.104 x 187.920 um. The pins keep their edges, layers and order, and the bumps and feed points are release 1.6's (chip integration notes, section Release 1.7).
- Every view is new: GDS, LEF abstract, netlists, SPEF, timing models, SDC and the scan chain description. Test patterns must be generated again.

GDS checksum
~~~~~~~~~~~~

Release 1.7's GDS from run 41 is::

    3dc5c925a82b4e70c9f946541e3e4998f498f84fb4d7f5acc2bf2179e14bee0a  final.gds

A second clone of the same commit has not been built, so the repeat of this checksum is not shown for release 1.7.

Check verdicts
~~~~~~~~~~~~~~

Every check of run 41's release sign-off passed except the die goal, which is open, and those that do not apply: antenna (no antenna rules), faults, frozen (a rebuild from RTL, with the outline and pins held by the project's floorplan check), levels, rebuilt and record (recorded by the run).
Of the project checks, scan shift through the 16 chains, the reset and capture simulations, the clock-tree report, the floorplan check against the outline table and the GDS shape check's fault case passed, and the script's line for the sign-off itself reads FAIL, since it counts only SIGNOFF PASS (``6 passed, 1 failed``).
The four timing models passed their comparison, within 0.7 ps.

==================================  ========================  ========================
figure                              release 1.6 (run 35)      release 1.7 (run 41)
==================================  ========================  ========================
power on the workload               115.62 mW                 95.91 mW
die                                 57,316 um2                56,583 um2
utilization, routed                 55.87%                    55.98%
setup at SS, func / capture         +43.3 / +53.2 ps          +71.9 / +75.1 ps
setup at SS, shift                  +447.3 ps                 +410.4 ps
hold at FF                          +7.7 ps                   +7.8 ps
clk_core insertion at SS            277.4 to 330.4 ps         279.5 to 338.5 ps
clock-pin slew at TT                52.5 ps                   52.6 ps
IR drop, worst rail                 1.06%                     1.21%
cells after synthesis               89,379                    88,826
==================================  ========================  ========================

Release 1.6
-----------

Release 1.6 is release 1.5 with ``STATUS[4]`` ``RESULT_FULL`` and register interface revision 3 (``ID`` 0x41435103), made in metal only from release 1.5's spare cells (Lishui-ACQ result-full ECO).
One ``make signoff`` from a clean checkout builds release 1.5, checks its GDS against release 1.5's sha256, and builds release 1.6 on its final database.

**Release 1.6 is signed off.**
Run 35, one ``make signoff`` of commit ``1b78367`` (tag v1.6) from a fresh clone with no thread count and no ``RECORD`` given, rebuilt release 1.5 to its released GDS and signed off both releases in func, shift and capture:
``SIGNOFF PASS lishui_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS lishui_acq-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (run record "Result-full ECO runs", section Runs 35 and 35b).
Every project check of ``scripts/signoff.sh`` passed for both, 16 of 16, and the record check compared every figure with runs/signoff.csv.
Run 35b, a second fresh clone of the same commit, repeated release 1.6's GDS.
Run 33, on a copy of run 32's build, had given the same figures.

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``STATUS[4]`` ``RESULT_FULL`` shows that both entries of the result buffer were full at the latest status snapshot, so the next result will be dropped unless the ranging engine takes one. ``ID`` reads 0x41435103 (interface description, sections Registers and Result-full flag).
- 17 spare cells of clusters 14, 19, 28 and 35 are reconnected, two of them scan flops that now hold the flag. No cell is added, removed, moved or resized, and the fill is release 1.5's.
- 32 nets of the change and 2 old nets beside them are routed again on M1 to M4. Every other wire is release 1.5's.
- The LEF abstract is release 1.5's byte for byte. The GDS, the netlists, the SPEF, the constraint views and the timing models are new, and the models' arcs from the AHB inputs to ``hrdata`` change (chip integration notes, section Release 1.6). Test patterns must be generated again.

Mask layers
~~~~~~~~~~~

The shapes of release 1.6's GDS differ from release 1.5's on seven layers only, all of them M1 to M4 and V1 to V3 (``make metal-xor`` in runs 33 and 35, ``scripts/metal_layers.sh``):

=====  ==========  ===========
layer  GDS number  differences
=====  ==========  ===========
M1     19/0        66
V1     21/0        290
M2     20/0        2,642
V2     25/0        838
M3     30/0        1,581
V3     35/0        250
M4     40/0        373
=====  ==========  ===========

The other 36 layers of the stream have no difference, every layer below M1 among them.

GDS checksum
~~~~~~~~~~~~

Release 1.6's GDS, from run 35 and again from run 35b, a second fresh clone of commit ``1b78367`` at another path, is::

    864f80b4d5311ac64da4e996225aaa72eb097e88cd1746bb2bf403a60a735162  final.gds

Their synthesized netlists and final DEF files are the same byte for byte, and the two streams have no XOR difference.
Runs 33 and 34b, of the same flow, gave the same GDS.

Check verdicts
~~~~~~~~~~~~~~

Every check of run 35's release 1.6 sign-off passed except those that do not apply: antenna (no antenna rules), faults, levels and rebuilt.
Frozen passed with no cell added, removed, moved or resized and 34 nets rerouted (at most 40), equivalence paired the two spare flops with the new registers, and record compared the figures with runs/signoff.csv.
Of the project checks, scan shift through the 16 chains, the reset and capture simulations of the patched RTL, the clock-tree report, the floorplan check with the table of used spares, the GDS shape check's fault case, the mask-layer check and the LEF comparison passed. The four timing models passed their comparison.

==================================  ========================  ========================
figure                              release 1.5 (run 32)      release 1.6 (run 35)
==================================  ========================  ========================
setup at SS, func                   +43.2 ps                  +43.3 ps
setup at SS, capture and shift      +53.3 ps, +447.3 ps       +53.2 ps, +447.3 ps
hold at FF, TT and SS               +7.7, +14.2, +22.6 ps     +7.7, +14.2, +22.6 ps
clock-pin slew at TT                52.5 ps                   52.5 ps
IR drop on VDD                      1.06% (7.39 mV)           1.06% (7.39 mV)
power on the workload               115.6 mW                  115.6 mW
wire length                         647,904 um                648,384 um
==================================  ========================  ========================

Release 1.5
-----------

Release 1.5 rebuilds the block from its RTL for new base layers, with release 1.4's function, and carries what the next metal-only change will need.
It is built by one ``make signoff`` from a clean checkout, with no ECO stage.

**Release 1.5 is signed off.** Its layout is that of run 32, one ``make signoff THREADS=7 RECORD=1`` of commit ``316563e`` from a clean clone, with the locked limits beside it and an empty HOME (run record "Whole sign-off runs", section Release 1.5).
Sign-off ended ``SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, in func, shift and capture, and every project check passed (``7 passed, 0 failed``).
Its four timing models passed their comparison with the block's own timing.
Runs 29 to 31 built earlier commits of this release and did not sign off: the clock tree under a macro column (run 29), port buffers far from their pins (run 30) and a shift hold miss of 14.8 ps at a scan input (run 31), each fixed in the flow.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The antenna enable is in the RTL, model, testbench and cases, written as the RTL would have been with the mask from the start: a disabled antenna's lags are zeroed as they are registered, the search for the strongest antenna starts at the lowest enabled one, and a disabled antenna's weight is cleared after each iteration. Every other register keeps its name.
- ``ID`` reads 0x41435102, as in release 1.4, since the registers are the same. Software cannot tell release 1.5 from release 1.4 and has no need to (interface description, section AHB-Lite registers).
- 872 spare cells in 39 clusters (104.0 um2): inverters, NAND2, NOR2, AOI22, OAI22, AO22 as the library's mux, XOR2, two buffers, a hold buffer, tie cells and scan flops of clk_core, clk_adc and hclk, on the chains and clock trees of their domains (specification, section Spare cells).
- Die, core, pins and pin order are release 1.3's, now fixed figures held by the floorplan check.
- The logic bands are sized from the measured area of their units, with the port buffers and the clock controllers kept beside their pins.
- Synthesis and the GDS repeat byte for byte from any clone, and the GDS is written without time stamps; its sha256 is below.
- The timing models, netlists, SPEF, constraints and chain description are new. The LEF abstract's pins and size are unchanged.

GDS checksum
~~~~~~~~~~~~

``make gds`` writes ``final.gds`` without time stamps and its sha256 into ``final.gds.sha256``. Release 1.5's GDS, from run 32 and again from run 32b, a second fresh clone of the same commit at another path (run record "A build that every clone repeats"), is::

    620cdf3e37a73603fac0d18bd9603d7388599f521286a097859b14589ecbbf79  final.gds


Check verdicts
~~~~~~~~~~~~~~

Every check of sign-off passed in run 32 except those that do not apply: antenna (no antenna rules), faults, frozen (a rebuild from RTL, with the outline and pins held by the project's floorplan check instead), levels, rebuilt and record (recorded by the run).
Of the project checks, scan shift through the 16 chains, the reset and capture simulations, the clock-tree report, the floorplan check with the spare cells and the kept outline, the GDS shape check's fault case and the sign-off verdict passed.

Figures of run 32
~~~~~~~~~~~~~~~~~

=====================================  =========================================================
figure                                 run 32
=====================================  =========================================================
setup at SS                            +43.2 ps func, +53.3 ps capture, +447.3 ps shift
hold                                   +7.7 ps at FF, +14.2 ps at TT, +22.6 ps at SS
clk_core insertion at SS               277.4 to 330.4 ps (skew 53.0 ps)
clock-pin slew at TT                   52.5 ps
IR drop                                1.06% on VDD, 0.93% on VSS
power on the workload                  115.6 mW
cells, utilization                     91,809 routed, 55.87%
spare cells                            872 in 39 clusters, 104.0 um2
=====================================  =========================================================

Release 1.4
-----------

Release 1.4 is release 1.3 with the per-antenna enable mask (Lishui-ACQ antenna enable change), made as an ECO on release 1.3's routed database (Lishui-ACQ antenna enable ECO).
Its layout is that of run 27, one ``make signoff THREADS=8 RECORD=1`` of commit ``ac6e761`` from a clean clone, with the locked limits beside it and an empty HOME, which built release 1.3 and then the ECO on that routed database (run record "Antenna enable ECO runs", section Run 27).
The outline, the pins, their order and the LEF abstract are those of release 1.3, and sign-off's frozen check compared them with the same run's release 1.3 database.

**Release 1.4 is signed off.** Run 27's sign-off of ``signoff/lishui_acq_eco.toml`` ended ``SIGNOFF PASS lishui_acq-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, in func, shift and capture, and the same run's sign-off of release 1.3 ended ``SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Every project check passed on both databases (``12 passed, 0 failed``).

The ECO was first made and signed off on a copy of run 24's build (run 24e, with stages rerun by hand after fixes, and no locked limits beside its worktree). Run 27 repeats it from a clean checkout with nothing done by hand. Its release 1.3 is equivalent to run 24's but not the same layout, since synthesis writes the same netlist in another order on another clone; the LEF abstract is the same.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``CTRL[7:4]`` is ``ANTENNA_ENABLE``, reset 1111, taken at a fold boundary with the rest of the configuration. A disabled antenna is never ``strongest``, its weight is 0, and it adds nothing to the combined response (interface description, section Antenna enable).
- ``ID`` reads 0x41435102, revision 2 of the register interface. Software written for release 1.3 must write ``CTRL`` as 0x000000F1 to keep all four antennas.
- 16 registers, 358 gates and 42 buffers are added and 11 buffers and inverters removed; no old cell moved. The chain description changes in chains 4 to 7 and 15, which grow by 7, 3, 1, 1 and 4 flops.
- The Liberty timing models, netlists, SPEF and SDC are written again from the ECO's database. The LEF abstract is unchanged.

Check verdicts
~~~~~~~~~~~~~~

=============================  =================================  =====================================================
check                          release 1.3 (run 27)               release 1.4 (run 27e)
=============================  =================================  =====================================================
antenna                        not applicable (no antenna rules)  not applicable (no antenna rules)
bench                          pass                               pass
clocks                         pass                               pass
constrained                    pass                               pass
corners                        pass                               pass
coverage                       pass                               pass
crossings                      pass                               pass
design                         pass                               pass
drc                            pass                               pass
electrical                     pass                               pass
equiv                          pass                               pass
exceptions                     pass                               pass
faults                         not applicable                     not applicable
frozen                         not applicable                     pass (pins, pin order, outline)
gatesim                        pass                               pass
goals                          pass                               pass
grid                           pass                               pass
ir                             pass                               pass
levels                         not applicable                     not applicable
lock                           pass                               pass
lvs                            pass                               pass
macros                         pass                               pass
mutants                        pass                               pass
parasitics                     pass                               pass
placement                      pass                               pass
power                          pass                               pass
rebuilt                        not applicable                     not applicable
record                         not applicable (recorded)          not applicable (recorded)
routing                        pass                               pass
rtl                            pass                               pass
sdc                            pass                               pass
size                           pass                               pass
slack                          pass                               pass
structure                      pass                               pass
=============================  =================================  =====================================================

Project checks
~~~~~~~~~~~~~~

=============================  ==============================  ==============================
check                          release 1.3 (run 27)            release 1.4 (run 27e)
=============================  ==============================  ==============================
scan shift, 16 chains          pass                            pass
reset simulation               pass                            pass
capture simulation             pass                            pass
clock-tree report              pass                            pass
routed floorplan               pass                            pass (55.81%)
ECO closing check              not applicable                  pass, six sessions
=============================  ==============================  ==============================

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

At tag v1.4, where the ECO's targets still are, ``make eco-views`` builds the views of the ECO's database into ``build/lishui_acq_eco/views/`` under the same names as release 1.3's, and ``make signoff`` builds both sets.
The ECO's scan chain description is ``build/lishui_acq_eco/chains.txt`` and its layout ``build/lishui_acq_eco/final.gds``.
Each of its timing models passed the comparison with the block's own timing.

Release 1.3
-----------

Release 1.3 hands the flat ``lishui_acq`` block to chip integration and to the chip's test team, and replaces release 1.2.
It is the layout of run 24, one ``make signoff THREADS=8 RECORD=1`` of commit ``e13c125`` from a clean clone, with the locked limits beside it and an empty HOME.

**The block is signed off.**
Run 24's whole sign-off ended ``SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in func, shift and capture, and every project check of the same run passed (run record "Whole sign-off runs", section Run 24).
signoff/pending is empty.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis keeps every register's RTL name. A hook before synth maps register arrays word by word and keeps every register from being merged or dropped, so the rtl check pairs all registers by name and needs no search. In release 1.2 that search waited for free cores in the whole run and took the check past its time limit (run record "Whole sign-off runs", section The rtl check's search and register names). This costs 158 flip-flops (15,141) and widens the core by 0.864 um.
- The whole sign-off line of scripts/signoff.sh passes on the verdict SIGNOFF PASS and fails on every other verdict and on a missing one. Its cases run in CI.
- ``make signoff`` also draws the routed block, its cells by unit and its clk_core tree.
- The two ``tool:`` rows of the rtl check are removed.

Passed
~~~~~~

These checks pass in run 24, on extracted parasitics where timing is concerned:

- function: bench (18 of 18, fold span 14,064 cycles against 16,282), coverage, mutants (28 of 30, survivors explained in the run record "Function checks and mutants", section "The fold adder's survivor"), gate-level simulation of the synthesized and the final netlist (24 of 24), equivalence of the final netlist with the synthesized one, and the final netlist against the RTL with every register proved and no random run;
- lock, structure, size, crossings and constraints (sdc, constrained, exceptions);
- layout: placement, macros, power grid, routing (0 violations), DRC (0 markers beyond a stock block's classes), LVS against the cells' pins, parasitics, corners;
- power (115.4 mW on the workload at TT) and static IR drop (1.19% on VDD, 1.09% on VSS, against 3%);
- setup at SS, TT and FF in func, shift and capture (worst +34.4 ps, func at SS) and hold (worst +5.7 ps, at FF);
- electrical: slew, capacitance and fanout at every corner (worst data slew 260 ps against 320 ps);
- clocks: skew, port skew and clock-pin slew (49.3 ps at TT against 60 ps);
- goals: die area 57,316 um2 against 58,000 um2.

The project's own checks of run 24 pass: scan shift through all 16 chains of the routed netlist, the four-state reset simulation, the capture simulation through each clock controller, the clock-tree report (every clock within 350 ps of insertion and 80 ps of skew in every mode and corner) and the routed floorplan check (55.74%).

Open
~~~~

Nothing is open in sign-off.
The routed ECO stage (``make eco``) is not used by this layout.
On run 21's routed block it ends with no timing, slew or capacitance miss, and its result passed sign-off's layout and timing checks (run record "ECO stage on the routed block", section "Hold margin and closing check on run 21"), but no whole sign-off ran on an ECO result.
The static drop peaks at a clk_core trunk buffer at the start of a row, within the limit (run record "Hand-off views and IR-drop maps", section IR-drop maps of run 24).

Views
~~~~~

``make views`` builds every view from the final database into ``build/lishui_acq/views/``, and ``make signoff`` builds them too.

=============================  ==================================================  ===========
view                           file                                                corners
=============================  ==================================================  ===========
layout                         ``build/lishui_acq/final.gds`` (``make gds``)       none
abstract                       ``lishui_acq.lef``                                  none
timing model, func             ``lishui_acq_func_{slow,fast}.lib``                 SS, FF
timing model, capture          ``lishui_acq_capture_{slow,fast}.lib``              SS, FF
netlist                        ``lishui_acq.v``, ``lishui_acq_pg.v``               none
parasitics                     ``lishui_acq_{max,min}.spef``                       max, min RC
constraints per mode           ``lishui_acq_{func,shift,capture}.sdc``             none
scan chains                    ``build/lishui_acq/chains.txt`` (``make chains``)   none
=============================  ==================================================  ===========

Each timing model is written in an OpenROAD session of its own with one corner loaded, and ``make views`` compares a few arcs of each with the block's own timing and fails above 5 ps; it passed in run 24.
The outline, pin map, supplies, bump feed points, clocks, resets and constraints are described in the integration notes, and the chains, the shift and capture sequences and the clock controllers in the scan and clock control description.

To build
~~~~~~~~

From a clean checkout of the release commit on a machine with the tools listed in the project overview (Lishui-ACQ, section Tools)::

    ln -s /var/cache/lishui_acq/build build    # any empty folder outside the checkout
    make signoff THREADS=8

Run 24 took 2 h 7 min on eight threads: the route stage 53 minutes (detailed routing 29), the views and pictures 8, sign-off 34 and the project's checks 8.
