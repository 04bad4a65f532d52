Whole sign-off runs
===================

Runs 12 to 15 are whole ``signoff run signoff/lishui_acq.toml`` runs on the routed database of run 11 (run record "First routed block"), each with ``-j 12``.
Each run took 20 to 28 minutes.
Between them only names in the database, the sign-off configuration and the test-mode constraints changed, never the layout.

Run 12
------

The first run failed on four checks that had nothing to do with the layout's quality::

    FAIL  structure    fail constant_output: ... hresp
                       fail unread_input: ... haddr[0], haddr[1], htrans[0]
    FAIL  crossings    fail unlisted/func: 5162 crossings with no [[crossing]] entry
    ERROR power        the parasitics do not fit the layout (instance scan_out_buffer\[11\]:A not found)
    FAIL  parasitics   fail SS: 64 of 103489 loaded nets have no or partial parasitics

The scan port buffers and their nets had brackets in their names (``scan_out_buffer[11]``), which the extracted parasitics escape and then no longer match.
The 64 nets are exactly the four nets at the ends of each of the 16 chains.
The stitching stage now names them ``scan_out_buffer_11`` and so on, and for this database a one-off odb script renamed the 16 instances of each kind and the 16 buffered input nets before the DEF, netlist and GDS were written again.
The AHB pins that the register file never reads (``haddr[1:0]``, ``htrans[0]``) and the tied ``hresp`` are now listed under ``[[allow]]``, and the crossings (FIFO pointers and gap handshake, configuration and status handshakes, resets, test select and the scan outputs in capture) under ``[[crossing]]`` in the sign-off configuration.

The run also showed the timing of the test modes::

    fail hold/shift/SS: -0.18598 ns, u_ingest.u_fifo.write_pointer[3]$_SDFFE_PP0P_/QN to
         u_ingest.u_fifo.u_write_pointer_sync.sync_stage[3]$_DFF_P_/D; 421 of 29271 endpoints miss
    fail output_setup/capture/SS: -4.3468 ns, u_ingest.port_data[36]$_DFF_P_/QN to scan_out[14]
    fail setup/capture/SS: -4.0119 ns, scan_in[14] to u_adc_core_reset.u_sync.sync_stage[0]$_DFF_P_/SI
    fail hold/capture/SS: -0.21115 ns, scan_en to u_occ_core.u_scan_enable_sync.sync_stage[0]$_DFF_P_/D

In shift the three domains run on one scan clock, so the functional crossings became hold checks between the domains' trees.
No chain crosses a domain and every flop loads SI in shift, so those paths end on D pins that shift never loads, and the shift constraints now drop their hold relation.
In a fast capture the scan ports face a fast clock, although no fast flop loads SI then and scan_out is read only in the next shift.
The capture constraints now drop those paths and the hold relation of scan_en into the controllers' synchronizers.

Run 13
------

With those changes, structure, crossings, power, parasitics and IR drop passed, and so did hold in shift apart from the scan inputs.
Two of the new test-mode constraints were wrong::

    FAIL  constrained  fail crossings/capture: clk_scan_bus to clk_core_occ: no bound on the paths to
                       u_detect.result_count[1]$_SDFFE_PN0P_/SI, ...
    fail hold/capture/SS: -0.21115 ns, scan_en to u_occ_core.u_scan_enable_sync.sync_stage[0]$_DFF_P_/D

False paths took the bound off the crossings between the scan ports and the fast clocks, so they became maximum delays of one clk_scan period with no hold relation.
The controllers' synchronizers run on the raw fast clocks (``clk_core``, ``clk_adc``), not on the controllers' outputs, so the hold exception on scan_en now names those clocks too.

Runs 14 and 15
--------------

Run 14, on the constraints and configuration of commit 8ae41a6, passed 24 checks and failed three, all of them on the layout or the netlist rather than on the constraints::

    FAIL  slack   setup/func/SS: -0.054592 ns, u_cophase.u_cordic.step[1]$_SDFF_PN0_/QN to
                  u_cophase.u_cordic.x[21]$_DFFE_PP_/D; 42 of 29274 endpoints miss, by 1.28 ns in all
                  hold/func/SS: -0.046814 ns, scan_in[7] to u_regs.status_snapshot[156]$_DFFE_PP_/SI
                  hold/shift/SS: -0.031627 ns, scan_in[7] to u_regs.status_snapshot[156]$_DFFE_PP_/SI
                  hold/capture/FF: -0.005105 ns, u_detect.u_far_delay.stage[236]$_DFF_P_/QN to
                  u_fold_ctrl.config_process[2]$_DFFE_PP_/SI; 15 of 29831 endpoints miss
    FAIL  clocks  slew/func/TT: 155.37 ps (at most 60), u_fold_ctrl.finish_count[0]$_SDFFE_PP0P_/CLK; 15 of 13820 pins over
    FAIL  rtl     registers: 19 of 14054 registers' next states differ from the RTL: u_detect.cell_lag[8], ...
    OPEN  sdc     input_delay/func, output_delay/func (scan ports, see below)

The setup misses start at the latest leaves of the clk_core tree (run record "Scan stitching and clock trees", section "Long leaf wires in the clk_core tree").
The scan inputs got functional budgets after the layout was built, so the flow never repaired their hold, and the capture misses are shift paths that capture times because scan_en stays free there, while the flow repairs hold in functional mode only.
The 15 flops with slow clock edges hang straight on a branch net of the H-tree (``clknet_4_6_0_core_clock_regs``, 17 loads over 64 x 58 um), next to the leaf buffers it drives.
The rtl check proves 19 registers of the detector different from the RTL and finds no partner for 7 RTL registers (``u_detect.reduced[0]`` and others) or for 8 recoded state registers of the estimator.
Equivalence with the synthesized netlist and gate-level simulation of every bench run on both netlists pass, so synthesis, not layout, made the difference.
The 7 RTL registers without a partner are low bits of the detector's carry-save sums (``reduced``), and the 19 that differ are fed by them.
Most likely synthesis found those bits constant and removed them, so that the proof leaves the RTL's copies free, but this has not been shown.
If so, registering only the live bits in the RTL removes the difference, and the recoded state registers need their names kept; neither has been done.

The limits give the scan ports their 4 ns budget in shift and capture only, so in functional mode, where sign-off still wants every port timed, no budget exists, and each chain's ports take the budget of its domain's interface.
That item stands open in signoff/pending with the reason that the limits leave out a mode that the specification's "Scan ports: 4 ns" does not.

Run 15 repeated run 14 with the misses above listed in signoff/pending, and ended ``SIGNOFF OPEN lishui_acq (not signed off): 24 passed; open: rtl, slack, clocks, sdc``.

=============================  ==============================
figure (run 15)                value
=============================  ==============================
setup, worst                   -54.6 ps (func and capture, SS)
hold, worst                    -46.8 ps (func, SS)
clock latency, clk_core        465 ps mean at SS in shift and capture (sign-off's figure)
clock skew                     110.6 ps
port skew                      25.6 ps
power                          118.2 mW (macros 87.2 mW as stated)
IR drop                        1.11% (7.8 mV)
DRC                            0 judged markers (74,594 in stock rules)
LVS                            pass
wire length                    663,076 um
=============================  ==============================

Run 16: make signoff from a clean checkout
------------------------------------------

Run 16 rebuilt the block from a fresh clone of commit 8ae41a6: ``bash .ci/run`` (11 passed, 0 failed), then ``make gds THREADS=8`` and ``make signoff THREADS=12``.
This placement has the later fixes, so the flow repaired hold on the scan inputs, and the port buffers had their new names.
Detailed routing ended with no violations (101,992 cells, 9,637 hold buffers, 663,185 um of wire).
The whole sign-off run ended::

    SIGNOFF FAIL lishui_acq (not signed off): 23 passed; failed: slack, record; open: rtl, clocks, sdc

=====================  ==========================================================
item                   run 16
=====================  ==========================================================
setup/func/SS          -52.4 ps, 38 endpoints (TNS -1.19 ns), the CORDIC paths again
hold/func, shift/FF    -4.2 ps, 11 and 12 endpoints, correlator result to drain register
hold/capture/FF        -4.2 ps, 11 endpoints, the same paths
clocks slew/TT         148.9 ps at 15 flops, as in run 15
record                 the commit had no runs/signoff.csv yet
lock                   N/A: the clone had no locked copy beside it
=====================  ==========================================================

The scan-input hold misses of run 15 are gone, and the hold misses left are 4 ps.
The capture row of signoff/pending came after that commit, which is why slack failed rather than stood open there.
Of the project's own checks, the scan shift simulation passed on the routed netlist; the reset simulation, the clock-tree report and the routed floorplan check were still running when these results were recorded.

Run 17: make signoff after the fixes of run 16
----------------------------------------------

Each miss of run 16 asked for a change, and all of them went in before the clone (commit 8438916):

==============================================================  ======================================================
report line (run 16)                                            change
==============================================================  ======================================================
setup/func/SS -52.4 ps, ``u_cordic.step[1]`` to ``y[28]``,      the 21-bit turns go through Sklansky prefix adders
a chain of 14 MAJx2 cells
rtl registers: 19 differ, 7 and 8 without a partner             the wraps keep their 8 live bits, the bias joins the
                                                                first sign row, and synthesis runs with ``-nofsm``
clocks slew/TT 148.9 ps at ``u_fold_ctrl.finish_count[0]``,     after the tree, flops on a branch net move to the
on ``clknet_4_6_0_core_clock_regs``                             nearest leaf (run record "Scan stitching and clock
                                                                trees", section "Lone flops and leaf clustering")
hold/FF -4.2 ps after a 10 ps margin at global route            15 ps of margin there
==============================================================  ======================================================

The causes of the rtl misses came from a rerun of the synthesis steps with full logging, where ``opt_dff`` reported ``Setting constant 1-bit at position 29 on $flatten\u_detect.$driver$partial[0][6]`` and the same for ``window_wrap`` bits 8 and 9, and ``fsm_recode`` had kept binary copies of three state machines under generated names.

Run 17 began as ``make route THREADS=8`` in a fresh clone of commit 8438916.
Placement came out at -77.3 ps against run 16's -3.4 ps, now on the estimator's half products (``u_multiplier.ii_low[23]`` from ``a[4]``, 30 cells deep), and the tree stage left -92.8 ps.
Hold repair after global routing then found 5,583 endpoints under the 15 ps margin, against 1,380 under 10 ps, and the stage was stopped, since their buffers would have taken the block past its ceiling of 104,000 cells.
The checkout moved to commit 3e0aab0 (10 ps again) and make re-ran only the routing stage, whose inputs alone had changed.
Global routing had no overflow and left -116.7 ps, and detailed routing ended with no violations after 33 minutes.
The ECO stage of commit e03f860 ran next and broke the wiring of 640 nets (run record "ECO stage on the routed block", section "Earlier trials"), so the checkout moved to commit fa8f98c, which takes it out, and make re-ran the fillers, the GDS and ``scripts/signoff.sh``::

    SIGNOFF FAIL lishui_acq (not signed off): 22 passed; failed: rtl, clocks, electrical, record; open: slack, sdc
    PASS clock_tree ... FAIL: CLOCK FAIL 8 (clk_core in every mode, clk_adc at SS)
    FAIL floorplan: utilization 59.48% of 52516 um2
    PASS reset_x
    PASS scan_shift

==========================  ==========================================================================
item                        run 17
==========================  ==========================================================================
setup/func/SS               -91.8 ps, 127 endpoints (TNS -3.61 ns), ``g_multiplier[1].u_multiplier.a[4]`` to ``ii_high[23]``
hold at FF, every mode      -8.2 ps, 18 endpoints, ``u_detect.u_far_delay.stage[68]`` to ``u_corr_seq.chresp_write_data[204]`` SI
rtl registers               pass; only the pending row, which must now go, failed
clocks slew/TT              66.6 ps at 3 flops (15 at up to 148.9 ps in run 16)
clocks port_skew/FF         51.3 ps against 50 ps at 2 of 142 clk_core port registers
electrical slew/FF          328 ps against 320 ps at 18 pins of the fold read-data select net ``net17122`` (48 loads)
record                      against run 15's figures; runs/signoff.csv now holds run 17's
drc, lvs, ir, parasitics    pass (0 judged markers, 73,151 in stock rules; IR 1.04%)
==========================  ==========================================================================

A second whole run on the same build with ``--record`` (``-j 6``) gave the same figures and failures, with record not applicable while recording, and wrote runs/signoff.csv.

The CORDIC paths no longer appear among the misses, and the rtl check proves every register.
Setup is nevertheless 39 ps worse than in run 16, because placement of the changed netlist left other 1 GHz paths short.
The paths that miss are long adder and product chains that synthesis maps as chains of MAJ and AO cells, and their slack moves by tens of picoseconds with the placement.
Setting ``ABC_CLOCK_PERIOD_IN_PS`` to 800 instead of 900 gave a netlist of exactly the same cells and area, since the platform's ABC script does not map against that period.
Run 18 placed commit 1abc770, whose estimator products are rows reduced by 3:2 layers and a Sklansky adder: its worst path moved to the detector's carry-save total at -67.7 ps.

Areas and outline
-----------------

=========================================  ============================
figure                                     value (run 17)
=========================================  ============================
standard cells, routed (taps, fill aside)  14,189 um2
macros (8 of 16.72 x 84.0, 2 of 33.25)     16,822 um2
taps                                       about 235 um2
core                                       289.44 x 181.44 um
die                                        293.76 x 185.76 um
utilization, routed                        59.48%
=========================================  ============================

At 56% the routed content (31,237 um2) would need a core of 55,780 um2, about 299 x 187 um at 1.6:1.
The core was sized from the synthesized cells, before about 1,200 um2 of repair, tree and hold buffers.

Run 20: pipeline stages and designed clock trees
-------------------------------------------------

Run 20 is one ``make signoff THREADS=8 RECORD=1`` of commit bd2b7d5 from a clean clone, from 10:58 to 14:05 UTC.
It carries the pipeline stages of run 19 and the designed trees of flow/clock_trunk.tcl (run record "Scan stitching and clock trees", section "Designed trees for clk_core, clk_adc and hclk"), and it wrote runs/signoff.csv, so its record check had nothing to compare and reads N/A.
The tree stage ended at +33.9 ps (setup) and +5.0 ps (hold) in the flow's own timing, and routing at +37.4 ps and +7.1 ps before detailed routing.
Sign-off ended::

    SIGNOFF FAIL lishui_acq (not signed off): 20 passed; failed: rtl, crossings, routing, drc, slack, clocks, electrical

==========================  ==========================  ==========================
figure                      run 17                      run 20
==========================  ==========================  ==========================
setup at SS, func           -91.8 ps, 127 endpoints     met
setup at SS, capture        -91.8 ps                    -204.6 ps, 108 endpoints (scan_en to SE)
worst hold                  -8.2 ps at FF               -30.5 ps (shift, scan_in to u_regs SI)
clk_core insertion at SS    379 to 499 ps               327.7 to 409.8 ps
clk_core skew               122 ps                      82.1 ps
clk_adc insertion at SS     332 to 375 ps               170.1 to 211.8 ps
clock-pin slew at TT        66.6 ps, 3 pins             119.3 ps, 48 pins
data slew                   328 ps at FF, 18 pins       358.8 ps at SS, 30 SE pins of gate clones
routed utilization          59.48%                      55.44%
die area                    54,569 um2                  57,152 um2
power                       118 mW                      115.3 mW
DRC markers                 0                           256 (M4 to M7 W.3 and AUX.3)
==========================  ==========================  ==========================

The new misses come from the designed tree.
Its trunk nets carry a double-width non-default rule, and on ASAP7 a width that is an even multiple of the minimum is illegal (W.3), so every trunk wire and its jogs are markers; the fix is a rule of the legal width.
The cloned clock gates take scan_en from the original gate's net, which the tree stage does not repair afterwards, so their SE pins see 359 ps.
The ADC port registers now sit on a short branch and are clocked about 150 ps earlier, which takes the capture bound on scan_en below its arrival at their SE pins.
The rtl check's six detector registers and the two unlisted crossings to scan_out[14] and scan_out[15] were not examined before this record.
The ECO stage for hold (run record "ECO stage on the routed block") was not part of this run.

Run 21: four-way trunk, scan-enable tree and test-mode hold
-----------------------------------------------------------

Run 21 is one ``make signoff THREADS=8 RECORD=1`` of commit 7413d79 from a clean clone, from 16:26 to 18:27 UTC.
Against run 20 it carries the detector's bias as a row of the second reduction, the crossing entry for the scan outputs in func, the scan-enable tree, the four-way ``clk_core`` trunk with legal trunk wires and SRAM leaves of their own, hold repair in shift and capture, 10% slew margin after global routing, and the hand-off views (run records "Scan stitching and clock trees", section "Four-way trunk, scan-enable tree and test-mode hold", and "Hand-off views and IR-drop maps", section Views).
The tree stage ended at +68.3 ps (setup) and +5.0 ps (hold) in the flow's own timing, global routing at +39.9 ps and +4.3 ps, and detailed routing converged to 0 violations in 7 iterations (38 minutes).
Sign-off ended::

    SIGNOFF FAIL lishui_acq (not signed off): 20 passed; failed: rtl, crossings, routing, drc, slack, clocks, electrical

Four of those seven fail only on the run-20 rows still in signoff/pending at 7413d79 ("nothing fails under the pending row: remove the row"): crossings, routing, drc and clocks pass every item of their own.
Slack and electrical fail on new misses, and rtl is discussed below.

==========================  ==============================  ==============================
figure                      run 20                          run 21
==========================  ==============================  ==============================
setup at SS, func           met (+23.0 ps)                  met (+60.0 ps)
setup at SS, capture        -204.6 ps, 108 endpoints        met (+68.9 ps)
worst hold                  -30.5 ps (shift, scan_in)       -3.4 ps at FF, 6 endpoints
clk_core insertion at SS    327.7 to 409.8 ps               284.4 to 338.2 ps
clk_core skew               82.1 ps                         53.8 ps
clk_scan_core at SS, shift  342.4 to 409.7 ps               306.2 to 360.0 ps
clock-pin slew at TT        119.3 ps, 48 pins               51.5 ps, none over
data slew                   358.8 ps at SS, 30 pins         368.5 ps at FF, 53 pins
DRC markers                 256                             0
router violations           132                             0
routed utilization          55.44%                          55.54%
die area                    57,152 um2                      57,152 um2
power (workload, TT)        115.3 mW                        115.2 mW
IR drop, worst rail         1.00%                           1.05% (VDD, 7.35 mV)
==========================  ==============================  ==============================

The remaining hold misses are six channel-response macro inputs (``u_corr_seq.chresp_write_data`` to ``wd_in``) at FF, -3.4 ps, which the route stage's repair left at +4.3 ps on global-route parasitics.
Of the 60 slew misses at SS, 43 sit on one net: the FIFO read-address copy ``u_ingest.u_fifo.read_address[10]`` drives 89 storage-mux inputs through one BUFx10, and 14 more are on the cophase multiplier operand ``b[16]``.
The extracted slew on them is up to 15% above the 320 ps limit at every corner, so the 10% margin after global routing did not reach them.
``clk_scan_core`` misses 350 ps in shift by 10 ps because ``clk_scan`` reaches the core controller through a BUFx4 port buffer and the scan gate, about 22 ps more than the ``clk_core`` path that the trunk was sized for.

The rtl check of the whole run failed with 4,568 registers and 60 macro inputs whose next state or value differed, all behind ``u_ingest.u_fifo.read_pointer_gray``, which it reported as differing while three of its bits had no partner.
The same check run alone on run 21's database (``signoff run --only rtl``, commit 7413d79, default seed and ``--seed 2``) proved every register and macro input, with six compare points resting on random cycles.
The netlist's FIFO registers carry the same names as in run 20, whose rtl check matched them, and the RTL of the FIFO did not change, so we take the whole run's failure for a difference in the check's pairing rather than in the design; it was not traced further.
The detector's six carry-save sum bits that run 20 flagged are proved in both single runs.

The project's own checks: scan shift through every chain, the reset and capture simulations and the routed floorplan check pass; the clock-tree report fails only on ``clk_scan_core`` in shift at SS.

Runs 21b and 21c: sign-off again on run 21's build
--------------------------------------------------

Run 21b is ``signoff run signoff/lishui_acq.toml -j 8 --record`` of commit 59454bb on run 21's build, from 19:11 to 19:53 UTC, with its own output folder.
That commit changes no flow input, only the pending rows (run 20's rows out, run 21's misses in) and the bump feed points, which it took from run 21's power-grid stage.
It ended::

    SIGNOFF FAIL lishui_acq (not signed off): 24 passed; failed: ir; open: slack, electrical

Crossings, routing, DRC and clocks now pass, and so does the rtl check, which proved every register and macro input of the same database that run 21's rtl check had failed on.
Slack and electrical are open on run 21's hold and slew rows.
The ir check refused the new feed points::

    error drop/VDD: power.sources: ['M9', 40.46, 189.08] lies on no wire of VDD

flow/pdn.tcl places the top row of feed points 1 um inside the die, while the M9 straps end at the core's top edge (187.92 um), so the next commit restores the points that run 21 passed with (an earlier, narrower outline's, all on the current straps).
Run 21c is ``signoff run --only ir`` of that commit on the same build.
It ran from 20:00 to 20:16 UTC and passed::

    PASS  ir           2 of 2 items passed, 916 s
    drop/VDD 1.0499 % (at most 3), 7.35 mV at core_level_1_3 (128.142, 64.53)
    drop/VSS 0.99514 % (at most 3), 6.97 mV at core_level_1_3 (128.142, 64.8)

With run 21b's other checks, the release commit's sign-off on run 21's build therefore has 25 checks passing and two open (slack and electrical), besides clk_scan_core's insertion in the project's clock-tree report.
No whole ``signoff run`` of the release commit was made after run 21c.

Run 22: the last three misses
-----------------------------

Run 22 is one ``make signoff THREADS=8 RECORD=1`` of commit 736c1c2 from a clean clone, from 22:35 to 00:50 UTC.
Against run 21 it carries four changes, each at the cause of one of run 21's misses:

- The FIFO's pointers keep registers of their own (rtl/acq_async_fifo.sv). Synthesis had merged the binary read pointer into the kept read-address copies and each Gray top bit into its binary twin, which left three Gray bits without an RTL partner in run 21's rtl check.
- ``clk_scan`` has a BUFx12f port buffer for the core controller's scan gate alone and a second one for the far controllers (run record "Scan stitching and clock trees", section "Scan clock port and SRAM inputs").
- Placement repair splits every net above 48 loads, so the FIFO's read-address copy and the cophase operand no longer drive 88 and 61 loads through one buffer. Slew repair after global routing has 20% of margin, against the 12% to 22% by which extraction exceeded the estimate on run 21's failing nets.
- The paths into SRAM pins get a second hold repair after global routing with 25 ps of margin (specification, section Repair margins).

The route stage put 922 hold buffers on the whole block and then 1,271 more on the SRAM inputs, and its repairs took 22 minutes before detailed routing began, against 10 in run 21.
Global routing ended at +31.9 ps (setup) and +9.9 ps (hold) in the flow's own timing, and detailed routing converged to 0 violations in 7 iterations (29 minutes).
Sign-off ended::

    SIGNOFF FAIL lishui_acq (not signed off): 25 passed; failed: rtl, crossings

Timing, clocks and electrical pass, and so do the project's clock-tree report, scan shift, reset and capture simulations and the routed floorplan check.

==========================  ==============================  ==============================
figure                      run 21                          run 22
==========================  ==============================  ==============================
setup at SS, func           +60.0 ps                        +52.7 ps
setup at SS, capture        +68.9 ps                        +62.6 ps
worst hold                  -3.4 ps at FF, 6 endpoints      +6.6 ps at FF
worst SRAM input hold, FF   -3.4 ps                         +12.5 ps
clk_core insertion at SS    284.4 to 338.2 ps               270.9 to 326.8 ps
clk_scan_core at SS, shift  306.2 to 360.0 ps               273.6 to 329.4 ps
clock-pin slew at TT        51.5 ps                         53.9 ps
data slew, worst            368.5 ps at FF, 60 pins over    313.1 ps at SS, none over
DRC markers                 0                               0
router violations           0                               0
routed utilization          55.54%                          55.75%
cells placed                89,207                          90,857
power (workload, TT)        115.2 mW                        115.5 mW
IR drop, worst rail         1.05%                           1.45% (VDD, 10.1 mV)
==========================  ==============================  ==============================

The crossings check failed on the FIFO's synchronizer entry, which still named the binary pointers' top bits (``write_pointer[3]``, ``read_pointer[3]``) from the time when synthesis merged them with the Gray bits.
With the pointers kept they no longer cross, and commit 3b7471c takes the two names out.

The rtl check failed again, now with 3,725 of 15,299 registers and 60 SRAM inputs that it did not prove, none of them in the FIFO::

    FAIL  rtl    registers: 3725 of 15299 registers' next states differ from the RTL: g_corr[0].u_corr.drain_data[0], ...
                 158 registers of the RTL have no partner: u_detect.u_near_delay.stage[16], ...

Run 21's failing rtl check had the same kind of note (166 RTL registers of ``u_detect.u_near_delay`` without a partner) and counted 15,292 registers, while the passing checks of run 21b and of ``--only rtl`` on run 21 counted 15,399 registers and reported no register without a partner.
The netlists of runs 21 and 22 hold the same 108 ``u_near_delay`` stage registers, and the detector's RTL did not change between the runs.

Run 22b and the rtl check alone
-------------------------------

Run 22b is ``signoff run signoff/lishui_acq.toml -j 8 --record`` of commit 3b7471c on run 22's build, from 00:49 to 01:30 UTC, with its own output folder.
That commit changes no flow input against 736c1c2, only the crossing entry, documents and the ECO target that is off the chain.
At the same time, ``signoff run --only rtl -j 4`` of the same commit ran on the same build with an output folder of its own.
Run 22b ended::

    SIGNOFF FAIL lishui_acq (not signed off): 26 passed; failed: rtl

Crossings now pass, and the rtl check failed with exactly run 22's figures (3,725 registers, 60 SRAM inputs, 158 RTL registers without a partner), after 2,349 s.
The rtl check alone passed on the same database and commit::

    PASS  rtl          7 of 7 items passed, 277 s
            note: not a full proof: 6 of 47347 compare points rest on 20000 random cycles (u_detect.pairs_even[7], ...)

The check's folders show the difference.
Alone, it reads the RTL once (``read_slang-written``) and finishes in under five minutes.
In the whole run it spends about 35 minutes on the same read and its proofs, beside the other checks, and then reads the RTL a second time through Yosys's coarse synthesis and ``opt -full`` (``read_slang-optimised``).
That second read drops or merges registers, such as the first stages of ``u_detect.u_near_delay`` that the chosen delay leaves unread, so 158 of its registers find no partner in the netlist and everything behind them is reported as different.
The same happened in run 21, whose rtl check failed behind the FIFO's read pointer, while run 21b's whole run and both checks alone on run 21 passed.
We read this as the check's own behaviour in a whole run and list its two items in signoff/pending with reasons that start with ``tool:``.
The check alone stands in for it when it fails so, and that is not a sign-off.

Run 22c: SIGNOFF PASS
---------------------

Run 22c is ``signoff run signoff/lishui_acq.toml -j 8 --record`` of commit eca4378, which adds the two rows, on run 22's build, from 01:30 to 02:08 UTC, with its own output folder, while CI ran on the same machine.
It ended::

    SIGNOFF PASS lishui_acq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

This time the rtl check read the RTL once and passed in 1,690 s, with a note for each row::

    PASS  rtl          7 of 7 items passed, 1690 s
            note: nothing fails under the pending row lishui_acq:rtl:registers in signoff 1.6d: remove the row if its fault is mended

The rows stay, since the same check on the same database failed in runs 22 and 22b, and we have not found what makes it take the second read.
Every figure of run 22c but the RTL simulation's time equals run 22's, and runs/signoff.csv holds run 22c's.
No ``make signoff`` from a clean checkout of commit eca4378 or later was run, so the flow stages of run 22 (commit 736c1c2) and the sign-off of run 22c come from two commits that differ in no flow input.

Run 23: make signoff from a clean clone
---------------------------------------

Run 23 is one ``make signoff THREADS=8 RECORD=1`` of commit 74d665c from a fresh clone, from 02:35 to 04:48 UTC.
That commit changes no flow input against run 22's 736c1c2, only documents, the crossing entry and the pending rows, so run 23 repeats run 22 from an empty build folder.
It ended::

    SIGNOFF OPEN lishui_acq (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    5 passed, 1 failed

Every check but rtl passed, and so did every project check (scan shift through 16 chains, reset, capture, clock-tree report, routed floorplan at 55.75%).
The one failure of scripts/signoff.sh is its own line for sign-off, which counts only SIGNOFF PASS.

The rtl check took its second, optimised read of the RTL again, 34 minutes after its first, and failed with exactly run 22's figures (3,725 registers, 60 SRAM inputs, 158 RTL registers without a partner), which the two tool rows hold open.
Run alone on run 23's build (``signoff run --only rtl -j 4``, own output folder) it passed in 292 s and noted that nothing fails under either row.
In two more runs of the check alone, with a scratch copy of the configuration whose ``patience`` was 0.25 and then 0.03 instead of 4, it also passed in 287 s and 259 s with a single read.
The second read is therefore not a time-out that ``patience`` scales, and the kernel logged no process killed for memory during run 23.
Of the seven whole runs on the layouts of runs 21 to 23, the rtl check passed in two (21b and 22c) and failed in five (21, 22, 22b, 23 and 23b below).

Synthesis wrote the same cells and connections as in run 22, but in another order (the two netlists differ in 10,642 lines and are equal once sorted).
The layout therefore differs slightly from run 22's, while the route stage inserted the same 119 repair buffers and 922 plus 1,271 hold buffers.

==========================  ==============================  ==============================
figure                      run 22                          run 23
==========================  ==============================  ==============================
setup at SS, func           +52.7 ps                        +52.8 ps
setup at SS, capture        +62.6 ps                        +61.6 ps
setup at SS, shift          +352.7 ps                       +354.0 ps
worst hold                  +6.6 ps at FF                   +7.4 ps at FF
hold at TT and SS           +13.4 and +21.0 ps              +13.7 and +21.0 ps
clk_core insertion at SS    270.9 to 326.8 ps               271.6 to 327.4 ps
clk_scan_core at SS, shift  273.6 to 329.4 ps               273.6 to 329.4 ps
clock-pin slew at TT        53.9 ps                         55.1 ps
data slew, worst            313.1 ps at SS                  311 ps at SS, none over
DRC markers                 0                               0
router violations           0                               0
routed utilization          55.75%                          55.75%
cells placed                90,857                          90,857
wire length                 682,416 um                      682,399 um
power (workload, TT)        115.5 mW                        115.5 mW
IR drop, worst rail         1.45% (VDD, 10.12 mV)           1.45% (VDD, 10.14 mV)
==========================  ==============================  ==============================

runs/signoff.csv holds run 23's figures, runs/route.png its routed block, and runs/ir_VDD.png and runs/ir_VSS.png its drop maps.
The route stage took 47 minutes (detailed routing 31), the views 9 and sign-off 37.

Run 23b is ``signoff run signoff/lishui_acq.toml -j 4`` of commit 74d665c on run 23's build, from 05:02 to 06:15 UTC, with its own output folder, to see whether fewer checks beside the rtl check keep it on its first read.
It did not: the check took the optimised read 51 minutes in and failed with the same figures, and the run ended::

    SIGNOFF OPEN lishui_acq (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared the run with run 23's figures in runs/signoff.csv and passed 16 of 16.

The rtl check's search and register names
-----------------------------------------

The rtl check first pairs the netlist's flip-flops with the RTL's registers by name.
Registers that it cannot pair go into a search that proves candidate pairs in rounds, one short ABC run a round, and the check falls back to its second, optimised read when the search has not ended after about 30 minutes.
We watched the check's folder on run 23's build (the abc files change once a round) and sampled what the sign-off process ran beside it.

==========================================================  ========  ======  ================  =======
run of the rtl check (run 23's build unless named)          cores     rounds  search            check
==========================================================  ========  ======  ================  =======
alone                                                       ``-j 1``  17      about 40 s        229 s
alone                                                       ``-j 2``  17      35 s              270 s
beside placement, routing and macros                        ``-j 4``  17      7 min             642 s
whole sign-off (``whole_j8``)                               ``-j 8``  17      30 min            fails
==========================================================  ========  ======  ================  =======

In the whole run the rounds came 0.2 to 8 minutes apart.
Between them the check ran nothing and used no core, while gate-level simulation benches, timing runs and DRC windows held all eight.
The search finished its 17th round at 10:17, 30 minutes after its first, and the check then took the optimised read and failed with run 23's figures (3,725 registers, 60 SRAM inputs).
The whole run took 38 minutes.
The search's own work is under a minute, so its time in a whole run is the number of rounds times the wait for a core, and fewer parallel checks do not shorten the wait (run 23b with ``-j 4`` failed the same way).

Each round proved about 530 to 650 compare points.
scripts/register_names.py lists the RTL's registers that have no flip-flop of the same name in a netlist, and the other way round.
On run 23's netlist it found 588 flip-flops whose names match no RTL register, all in the estimator: the three five-entry accumulator rings (172 each) and the weight queue (72).
Yosys takes these shifted register arrays as memories, and synth's ``memory_share`` and ``opt_mem_widen`` join their words into one wide word named after word 0 (``u_cophase.u_ring_b_imag.entries[0][171]`` for the RTL's ``entries[4][42]``).
A further 396 RTL register bits had no flip-flop at all: constant bits of the detector's carry-save rows (``u_detect.partial``, ``reduced``, ``test``, ``pairs_even[7]``), lane copies that ``opt_merge`` joined (``drain_select`` of correlators 0 to 2, the fold write and add addresses, the multipliers' product registers) and bits that nothing reads (``training_low_sum[1:0]``).

A synthesis hook (flow/synth_canonicalize.tcl) now maps register arrays word by word before synth runs, and sets ``keep`` on every register so that none is merged or dropped.
We measured each step on the scan database (``3_scan.odb``) of the same RTL, with the check alone at ``-j 2`` and a scratch configuration that names that database:

=====================================  ============  ===============  ======  =================  ======
netlist                                flip-flops    flops unnamed    rounds  points per round   check
=====================================  ============  ===============  ======  =================  ======
run 23's synthesis                     14,983        588              17      588 to 728         261 s
arrays mapped word by word             14,983        0                16      65 to 138          262 s
arrays mapped and registers kept       15,141        0                none    none               82 s
=====================================  ============  ===============  ======  =================  ======

With every register kept, the check pairs all of them by name, proves every next state without a random run, and no longer notes that six points rest on random cycles.
The cost is 158 flip-flops and 77 um2 after synthesis (89,705 cells, against 89,165 with the arrays mapped alone).
Two RTL edits tried on a scratch copy, holding the detector's dead and constant bits at zero, left all 17 rounds in place and were not kept.

Run 24: SIGNOFF PASS from a clean clone
---------------------------------------

Run 24 is one ``make signoff THREADS=8 RECORD=1`` of commit e13c125 from a fresh clone, with the locked limits beside it and an empty HOME, from 11:05 to 13:12 UTC on a machine with nothing else of the flow running.
That commit keeps every register's name through synthesis (section above), draws the pictures in ``make signoff``, reads the sign-off verdict by its word, and has no row in signoff/pending.
It ended::

    SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS signoff (2016 s)
    PASS scan_shift (83 s)
    PASS reset_x (232 s)
    PASS occ_capture (0 s)
    PASS clock_tree (155 s)
    PASS floorplan (10 s)
    6 passed, 0 failed

The lock check passed (``0 of 1 locked files are missing or changed``), and the rtl check passed on its first read in 198 s, beside the other checks::

    PASS  rtl          6 of 6 items passed, 198 s
            note: compared only with scan_en = 0, test_mode = 0

It ran no search round and no random run, and its list of unproved points is empty.
Alone on run 24's build (``signoff run --only rtl -j 2``, own output folder) the check passed in 75 s with two ABC runs and no round, against 270 s and 17 rounds on run 23's build.
The whole sign-off took 34 minutes at ``-j 8``, and the project's checks 8 more.

The 158 kept flip-flops made the core 0.864 um wider at the floorplan's 56% (die 301.536 x 190.080 um).
The worst setup path is the same as in run 23, from the ``res_ready`` input (450 ps after the clock) into the enables of ``u_detect.spare_data``, and it has 18.4 ps less slack; we did not trace which part of that path grew.

==========================  ==============================  ==============================
figure                      run 23                          run 24
==========================  ==============================  ==============================
sign-off verdict            OPEN (rtl)                      PASS
rtl check in the whole run  fails after 34 min              passes in 198 s
setup at SS, func           +52.8 ps                        +34.4 ps
setup at SS, capture        +61.6 ps                        +46.3 ps
setup at SS, shift          +354.0 ps                       +473.8 ps
worst hold                  +7.4 ps at FF                   +5.7 ps at FF
hold at TT and SS           +13.7 and +21.0 ps              +12.5 and +26.1 ps
clk_core insertion at SS    271.6 to 327.4 ps               280.4 to 339.9 ps
clk_scan_core at SS, shift  273.6 to 329.4 ps               280.6 to 331.2 ps
clock-pin slew at TT        55.1 ps                         49.3 ps
data slew, worst            311 ps at SS                    260 ps at SS
DRC markers                 0                               0
router violations           0                               0
routed utilization          55.75%                          55.74%
die area                    57,152 um2                      57,316 um2
flip-flops                  14,983                          15,141
cells placed                90,857                          91,540
wire length                 682,399 um                      668,004 um
power (workload, TT)        115.5 mW                        115.4 mW
IR drop, worst rail         1.45% (VDD, 10.14 mV)           1.19% (VDD, 8.33 mV)
==========================  ==============================  ==============================

scripts/register_names.py finds no flip-flop of run 24's routed netlist without an RTL register of its name.
The worst drop still lies at the clk_core trunk buffer ``core_level_2_0`` at the start of a row beside the fold 1 and 2 column.
runs/signoff.csv holds run 24's figures, runs/route.png its routed block, runs/units.png and runs/clock_tree.png its placement by unit and its clk_core tree, and runs/ir_VDD.png and runs/ir_VSS.png its drop maps.
Synthesis took 3 minutes, placement 10, the clock trees and test-mode hold repair 9, the route stage 53 (global routing and its repairs 21, detailed routing 29), the views and pictures 8 and sign-off 34.

Run 27: release 1.3 again, ahead of its ECO
-------------------------------------------

Run 27 is one ``make signoff THREADS=8 RECORD=1`` of commit ac6e761 from a fresh clone, with the locked limits beside it and an empty HOME, from 20:32 to 00:04 UTC on a machine with nothing else of the flow running.
Commits after e13c125 change no input of release 1.3's stages, so it rebuilt run 24's flow; it then built and signed off the antenna enable ECO on its own routed database (run record "Antenna enable ECO runs", section Run 27).
Its release 1.3 part ended::

    SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS lishui_acq signoff (2045 s)
    PASS lishui_acq scan_shift (101 s)
    PASS lishui_acq reset_x (267 s)
    PASS lishui_acq occ_capture (0 s)
    PASS lishui_acq clock_tree (172 s)
    PASS lishui_acq floorplan (11 s)

The lock check passed (``0 of 1 locked files are missing or changed``).
Synthesis writes the same netlist in another order on another clone, so the routed database is equivalent to run 24's but not the same.
Placement came out the same: the pictures of cells by unit and of the clk_core tree are byte for byte those of run 24, and so is the LEF abstract.
Routing differs: 40 um less wire, and the figures below.

==========================  ==============================  ==============================
figure                      run 24                          run 27
==========================  ==============================  ==============================
sign-off verdict            PASS                            PASS
setup at SS, func           +34.4 ps                        +37.5 ps
setup at SS, capture        +46.3 ps                        +46.1 ps
setup at SS, shift          +473.8 ps                       +475.2 ps
worst hold                  +5.7 ps at FF                   +5.0 ps at FF
hold at TT and SS           +12.5 and +26.1 ps              +16.0 and +27.2 ps
clk_core insertion at SS    280.4 to 339.9 ps               280.3 to 339.4 ps
clock-pin slew at TT        49.3 ps                         57.0 ps
data slew, worst            260 ps at SS                    262 ps at SS
DRC markers                 0                               0
router violations           0                               0
routed utilization          55.74%                          55.74%
cells placed                91,540                          91,540
wire length                 668,004 um                      667,964 um
power (workload, TT)        115.4 mW                        115.4 mW
IR drop, worst rail         1.19% (VDD, 8.33 mV)            1.19% (VDD, 8.33 mV)
==========================  ==============================  ==============================

The worst setup path is again ``res_ready`` into ``u_detect.spare_data[23]``, and the worst hold path ``u_cophase.weight[0]`` into ``u_detect.digit_one[0]`` at FF.
The clock-pin slew at TT rose to 57.0 ps at ``u_corr_seq.done`` (leaf ``core_leaf_57_clock``) against a limit of 60 ps; we did not trace which wire of that leaf changed. The ECO reroutes that leaf, since it gains a register, and the pin's slew is no longer the worst there.
The build of release 1.3 took 1 h 12 min (to 21:44), its sign-off 34 minutes and its project checks 9.
Since run 27, runs/route.png shows its ECO database (release 1.4); runs/units.png and runs/clock_tree.png are run 27's release 1.3 as well as run 24's, and runs/ir_VDD.png and runs/ir_VSS.png stay those of run 24.
