# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block of release 1.7 (run 41): signal wires on M2 to M7 over the cells, spare-cell clusters in cyan, supply straps left out](runs/route.png)

The routed block of release 1.7, run 41 (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the band of the correlator sequencer and the detector, the channel-response column and the output band. The cyan boxes are the 39 spare-cell clusters. From the same database runs/units.png colours the cells by unit, runs/clock_tree.png draws the clk_core tree by stage with the SRAM gates beside the macros' clock pins, and runs/ir_VDD.png and runs/ir_VSS.png map the static drop (`scripts/ir_map.py` on sign-off's drop files). runs/eco_change.png marks the cells that release 1.4's ECO added, and runs/metal_change.png draws release 1.6's metal-only change (run 35).

## Status

**Release 1.7 is not signed off.** Its sign-off ended `SIGNOFF OPEN` (27 passed), and the open item is the die goal: 56,583 um2 against 55,000 um2, missed after three measures and listed in signoff/pending with its cause. Main holds release 1.7: the block rebuilt from its RTL with release 1.6's function (`STATUS[4]` `RESULT_FULL`, `ID` 0x41435103, register interface revision 3), its power and area recovered for the next revision of the chip, and two mends of the RTL. `res_valid` is now low, and no word transfers, on every `clk_core` edge from one period after `rst_core_n` falls at the pin, and from power-up on while it is low, and a set captured in the four `clk_core` cycles before a fold boundary no longer makes the core skip the older pending set. The limits, tb/pending and the workload case are locked; the testbench is not, so that it carries the checks of these mends.

The release 1.7 figures below come from run 41, in one fresh clone with the locked limits beside it and an empty HOME (run record "Release 1.7 runs", section Run 41):

- The flow ran from synthesis on commit `dcbc17c` (the mends), to the GDS, views, pictures and chains at 7 threads. Its first sign-off, on commit `12cf5b2` (the new bench checks and documents, no layout input changed), failed electrical on 3 pins of one scan net at SS (slew 355 ps against 320 ps), which the estimates of routing had hidden.
- The routed ECO stage, now in the default chain (commit `99b8f3a`), found the same 3 pins on its own extraction, repaired them with 9 cells and routed 18 nets. `make signoff THREADS=7 RECORD=1` of `99b8f3a` in the same clone then rebuilt the fillers, GDS and views from the ECO database and signed it off: `SIGNOFF OPEN lishui_acq (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record`. The project checks of scripts/signoff.sh: scan shift through the 16 chains, the reset and capture simulations, the clock-tree report, the floorplan check against the outline table and the GDS shape check's fault case passed, and the script's line for the sign-off itself reads FAIL, since it counts only SIGNOFF PASS (`6 passed, 1 failed`).
- Power on the workload is 95.91 mW, within the goal of 104 mW (release 1.6: 115.62 mW).
- The die is 56,583 um2 (301.104 x 187.920 um) at 55.98% routed. The staging register of the mend added 129 um2 of synthesized cells, which took the core one step wider than run 39's.
- The four timing models passed their comparison with the block's own timing, within 0.7 ps.

No single `make signoff` of one commit from a clean clone has run for release 1.7: run 41's flow, first sign-off and release sign-off ran on three commits of one clone, each step rebuilding only what its inputs' content required. The record check wrote runs/signoff.csv in that run and compared nothing, and no run since has compared with it (review P5).

`bash .ci/run` passed on commit `99b8f3a` with an empty HOME, 16 passed and 0 failed, beside run 41's sign-off, and again on `5e88ee5` (16 passed, 0 failed), which holds this release's records and documents. The commit after it edits this paragraph only.

**Release 1.6 is signed off.** Its figures below come from run 35, one `make signoff` of commit `1b78367` from a fresh clone with no THREADS or RECORD given (so at 7 threads, with the record check comparing every figure with runs/signoff.csv), the locked limits beside it and an empty HOME. It rebuilt release 1.5 to its released GDS (`620cdf3e...`) and signed it off again, `SIGNOFF PASS lishui_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and then made release 1.6 and signed it off, `SIGNOFF PASS lishui_acq-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults`. All 16 checks of scripts/signoff.sh passed for the two releases, and the eight timing models were within 5 ps of the block's own timing (run record "Result-full ECO runs", section Runs 35 and 35b). Run 35b, a second fresh clone of the same commit, gave release 1.6's GDS with the same sha256 (`864f80b4...`, in the release note) and no XOR difference, as run 34b had for commit `59e0476`, whose flow is the same. Run 33, the development run on a copy of run 32's build, gave the same figures. Tag v1.6 marks commit `1b78367`; `make signoff` at that tag rebuilds both releases. The later commits change records and the picture of the change only (it now draws the 2 moved old nets), so their `make signoff` builds the same releases.

Release 1.6 (release note Lishui-ACQ releases, section Release 1.6) is release 1.5 with `STATUS[4]` `RESULT_FULL` and `ID` 0x41435103, register interface revision 3 (interface description, section Result-full flag), made in metal only from release 1.5's spare cells.
At tag v1.6 the change of RTL, model, testbench and cases was a patch that `make` applied to a copy, and the change was a script on release 1.5's final database (Lishui-ACQ result-full ECO). The patch is now applied in main's sources, and the metal-only flow is retired from main (section Earlier releases).
The edit reconnects 17 spare cells of four clusters, adds, removes, moves and resizes no cell, and routes its 32 nets on M1 to M4 with every other net held, so only M1 to M4 and V1 to V3 differ from release 1.5 and the LEF abstract is release 1.5's byte for byte.
`make signoff` and the change run at 7 threads unless THREADS says otherwise, the thread count at which release 1.5's GDS was signed off and repeated.

**Release 1.5 is signed off.** Its figures below come from run 32, one `make signoff THREADS=7 RECORD=1` of commit `316563e` from a fresh clone, with the locked limits beside it and an empty HOME: `SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, its four timing models within 5 ps of the block's own timing, and all 7 checks of scripts/signoff.sh passed. Run 32b, a second fresh clone of the same commit at another path, gave the same `synth.v`, `final.def` and GDS (sha256 `620cdf3e...`, in the release note), with no XOR difference. Tag v1.5 marks commit `316563e`; `make signoff THREADS=7` at that tag rebuilds the release.

Release 1.5 (release note Lishui-ACQ releases, section Release 1.5) rebuilds the block from its RTL for new base layers.
The antenna enable (`CTRL[7:4]`) is now in the RTL, model, testbench and cases, and `ID` stays 0x41435102 because the registers are release 1.4's.
872 spare cells in 39 clusters (104.0 um2: gates, ties, a hold buffer and scan flops of all three clock domains) are placed for metal-only changes, and the floorplan check counts them on every database.
The outline, the pins and their order are release 1.3's, held by the floorplan check against a table of release 1.3.
The logic bands are sized from the measured area of their units, and two fresh clones of one commit give the same synthesized netlist, final DEF and GDS.
The antenna-specific ECO of release 1.4 is retired from main; releases 1.3 and 1.4 are rebuilt from their tags (section Earlier releases).

The four builds that led to release 1.5 are described in the run record "Whole sign-off runs", section Release 1.5.

| target | specification | release 1.6 (run 35) | release 1.7 (run 41, not signed off) | source |
| --- | --- | --- | --- | --- |
| power on the workload | release 1.7 goal: at most 104 mW | 115.6 mW | 95.9 mW | sign-off goals |
| die area | release 1.7 goal: at most 55,000 um2; limit 58,000 um2 | 57,316 um2 (core 297.22 x 185.76 um) | 56,583 um2 (core 296.78 x 183.60 um), goal missed, pending | sign-off goals |
| utilization | 56% (routed 55.7 to 56.3%) | 55.87% routed | 55.98% routed | sign-off, floorplan check |
| detection rate: fold processing span | at most 16,282 cycles | 14,064 cycles | 14,064 cycles | `bench_fold_cycles` |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +43.3 ps func, +53.2 ps capture, +447.3 ps shift | +71.9 ps func, +75.1 ps capture, +410.4 ps shift | sign-off |
| hold at SS, TT and FF | no negative slack | +7.7 ps at FF, +14.2 ps at TT, +22.6 ps at SS | +7.8 ps at FF, +13.7 ps at TT, +22.6 ps at SS | sign-off |
| skew within a domain | 80 ps | clk_core 53.0 ps, clk_adc 33.8 ps, hclk 27.0 ps | clk_core 59.0 ps, clk_adc 27.4 ps, hclk 26.3 ps | `scripts/clock_report.sh`, worst over modes and corners |
| insertion delay from the pin | 350 ps | at SS: clk_core 277.4 to 330.4 ps | at SS: clk_core 279.5 to 338.5 ps, clk_adc 164.7 to 192.1 ps, hclk 173.8 to 200.1 ps; clk_scan_core in shift 281.9 to 340.9 ps | `scripts/clock_report.sh` |
| clock-pin slew at TT | 60 ps | 52.5 ps | 52.6 ps | sign-off |
| SLVT share | at most 32% of cells | 8.5% | 18.4% | `scripts/clock_report.sh` |
| static IR drop per rail | 3% | 1.06% on VDD (7.39 mV) | 1.21% on VDD (8.5 mV), 0.79% on VSS | sign-off |
| spare cells for metal-only changes | at most 240 um2 (specification, section Spare cells) | 855 free and 17 used of 872 | 874 in 39 clusters, 104.8 um2, gates within 38.1 um | floorplan check |
| cell instances | about 52,000 planned, at most 104,000 | 89,379 after synthesis, 91,809 routed | 88,826 after synthesis, 90,226 placed | sign-off |
| function against the reference model | every bench run passes | 18 of 18 bench items, gate-level 24 of 24; mutants 28 of 30 | 18 of 18 bench items, the new checks of the result port and the pending set among them; gate-level 24 of 24; mutants 27 of 30 and 18 of 20 | sign-off |
| final netlist against the RTL | every register proved | 15,159 flip-flops proved | equivalence and the RTL comparison passed, 15,582 registers | sign-off |
| scan shift through every chain | every chain shifts | 16 of 16 chains | 16 of 16 chains on the routed netlist | `tests/scan/run.sh` |
| four-state reset and capture | no unknown control output; two pulses, no runt | both pass | both pass | `tests/reset_x`, `tests/occ` |
| DRC, LVS and routing | no class beyond a stock block's, no router violation | 0 markers, 0 violations | 0 markers, 0 violations, LVS passed | sign-off |
| timing models against the block | within 5 ps | passed | passed, within 0.7 ps | `make views` |
| whole sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF OPEN, 27 passed; open: goals (die) | sign-off |

## Closed

- The result port in reset: `rst_core_n` gates `res_valid` and the result buffer's copy of `res_ready` at the pin, so no word is offered or taken on a `clk_core` edge from one period after the pin falls, or at power-up while it is low (interface description, section Resets). `res_valid` then falls at any point of a cycle, which the integration notes give the chip (section Constraints). The new paths from `rst_core_n` have their bounds and reasons in each mode's constraints, and sign-off's crossing list names the five buffer registers that the pin reaches. The bench checks every edge in reset from time 0, and `reset_core` drops the reset against a waiting result with `res_ready` rising; on the RTL before the mend these fail in `reset_core`, and at power-up in `reset_bus` and `reset_all`, which start from random values.
- A set captured just before a fold boundary: it now waits in `config_captured` and replaces the pending set only on the edge where it is offered, so a take in those four cycles takes the older set and the new one waits for the next boundary (specification, section Configuration by fold). `config_change` runs five trials with the second write ending at five offsets across the `hclk` period around a fold's last pair; four of them fail on the RTL before the mend, and all pass after it.
- The interface description, the integration notes and the specification state the configuration transfer under back-to-back writes, `hresetn`'s minimum of 3 `hclk` cycles (15 ns), the first `STATUS` read after `rst_core_n`, the scan inputs' hold margin of 55 ps, the three stages of the `scan_en` synchronizer, and what `RESULT_COUNT`, `RESULT_LO`, `RESULT_HI`, a pending set under `hresetn`, a read overlapping a write and `ABORT_COUNT` under `rst_adc_n` show.
- The routed ECO stage (`make eco`, whole-block slew and hold repair on the extracted routed block) is part of the default chain, and run 41 needed it for 3 pins.
- Release 1.6's function is in main's RTL, model and testbench, and the metal-only flow is retired from main (tag v1.6 keeps it; section Earlier releases). The testbench and workload case equal the locked ones, and the lessons of the metal-only routing are in the specification, section Spare cells.
- Where release 1.6's power and area go, by class, unit and kind, and each unit's activity over a fold (run records "Power and area of release 1.6" and "Unit activity over a fold"), with the measures chosen from them.
- The power goal: 95.91 mW in run 41 (96.19 mW in run 39, 98.77 mW in run 37), against 104 mW and release 1.6's 115.62 mW. Each SRAM has a clock gate of its own, and register groups on `clk_core` sit behind gates, each enabled by a flop one cycle ahead and opened by reset where the group resets (specification, section Clock gates). Bench 18 of 18, coverage, mutants 27 of 30 and 18 of 20, `tests/reset_x` on the merged RTL, and gate-level simulation 24 of 24 from random starts in runs 37 and 39.
- The clock tree takes the SRAM gates as leaf drivers beside the macros' clock pins, with no extra level: run 37's final database had `clk_core` at 283.9 to 333.9 ps at SS, run 39's at 273.4 to 343.9 ps and run 41's at 279.5 to 338.5 ps, within 350 ps.
- The outline is sized from the content at 56% and 1.6:1 with a growth factor measured on run 37, and runs 39 and 41 routed at 56.04% and 55.98% (window 55.7 to 56.3%). The pins keep their edges and order, the floorplan check holds release 1.7's outline table, and CI shows it rejecting a core one column wider.
- Hold repair uses the delay cell HB4xp67, and synthesis maps with the area script; the period holds with both (run record "Release 1.7 runs").
- Spare cells: the cluster nearest the farthest `clk_adc` register also holds two `clk_adc` flops (874 spares, 104.8 um2), after CI's placement of release 1.6's RTL put that register 126.2 um from the ingest band's spares.
- Release 1.6, signed off in one clean run: run 35 (commit `1b78367`, no THREADS or RECORD given) ended SIGNOFF PASS for release 1.5 (29 checks, record among them) and for release 1.6 (30 checks), with all 16 project checks passing. Release 1.6's checks include frozen (base layers, clock tree, ports, pins, pin order and outline kept, M5 to M9 and V4 to V8 unchanged, 0 cells added, removed, moved or resized, 34 nets rerouted against a bound of 40), equivalence with the patched RTL's synthesis (the two spare flops paired without an entry), the crossings with the new status bit declared, LVS, DRC, routing, bench, gate-level simulation and record. Its project checks were scan shift through all 16 chains, the reset and capture simulations of the patched RTL, the clock-tree report, the floorplan check with the table of 17 used spares, the GDS shape check's fault case, the mask-layer check (7 of 43 layers changed, all within M1 to M4 and V1 to V3) and the LEF comparison (byte for byte release 1.5's). The eight timing models passed their comparison. Run 35b, a second clone, repeated release 1.6's GDS (`864f80b4...`) byte for byte. Run 33 on a copy of run 32's build had given the same figures.
- runs/metal_change.png draws the old nets that release 1.6's routing moved as well as the change's 32 nets. flow/metal_moved.py compares the wiring of every old net beside the change in release 1.6's final DEF with release 1.5's, path by path, and lists those that differ. On run 35 it found `_000058_` (7 of 32 paths replaced) and `net16314` (17 of 97 paths gone, 26 added), and the other 6 kept their wiring. It found none with release 1.6's DEF on both sides and flagged a kept net once one of its points was shifted in a copy.
- Release 1.5 rebuilt at the default thread count: the synthesized netlists, final DEF files and GDS of runs 34b, 35 and 35b are run 32's byte for byte, so the check of the released sha256 before the edit passes from a clean clone with no THREADS given.
- The release 1.6 bench on the patched RTL: 12 runs, 18 items, the new bit and `ID` checked in every run, `STATUS` and `DROP_COUNT` read around the backpressure run's drop, and `rst_core_n` and `hresetn` alone with two results waiting; three runs fail on release 1.5's RTL, as they must. Coverage and mutants (28 of 30) as in release 1.5.
- The floorplan check on a database with reconnected spares: it reads the edit's table of used spares (`USED_SPARES`), holds each used spare to its listed connections and every free one to the tie rules, counts used and free by kind, and measures reach kind by kind to free spares. `make check-used-spares` (in CI) shows it passing with a table and failing without it, with one net doctored and on bad rows. The check on the placed database takes seconds instead of about 200 s.
- CI in about 20 minutes with release 1.6's bench: 18 passed, 0 failed in 14 min 23 s on commit `8a8f235` on an idle machine (18 min 7 s on `74998d0` beside a sign-off run and a placement), against 26 to 36 minutes before. The placed-block checks run side by side with pinned thread counts, and the spare cells' clock lookup is traced once per net (placement's database unchanged byte for byte).
- Release 1.5, signed off in one clean run: run 32 (commit `316563e`) ended SIGNOFF PASS with all 7 project checks passing and its four timing models within 5 ps, and run 32b, a second clone, repeated its GDS byte for byte (release note, section Release 1.5). The scan inputs' shift hold, which run 31 missed, passes: no path from a scan input is among the 25 worst hold paths in shift at FF.
- Release 1.4 and release 1.3, signed off in one clean run: run 27 (commit `ac6e761`) ended SIGNOFF PASS for both, with all 12 project checks passing. They are rebuilt from tags v1.4 and v1.3.
- The antenna enable in the RTL: bench 18 of 18 with `antenna_enable` in the default bench, coverage, mutants 28 of 30 (survivors explained in the run record "Function checks and mutants"), the model's 23 checks, and 15,157 flip-flops named as in release 1.4. In run 29's sign-off, equivalence and the RTL comparison passed with every register paired by name and the spare flops in.
- Releases 1.5 and 1.6 kept release 1.3's outline (die 301.536 x 190.080 um) as fixed figures; release 1.7 sizes it from the content again.
- Spare cells: 872 in 39 clusters, counted by kind on the placed and final databases, each within 40 um of any logic cell (38.0 um in run 32), their supply pins on VDD and VSS, gates and ties fixed and dont_touch, and the 92 spare flops on the chains and trees of their domains. Runs 29 and 32 passed equivalence, RTL comparison, LVS, DRC and the power grid with them, at a routed utilization of 55.87% (at most 56.3%).
- A build that every clone repeats: synthesis puts Yosys's pass-through buffers in a fixed order, and the GDS is written without time stamps. Runs 29 and 29b, 31 and 31b, and 32 and 32b, each two fresh clones of one commit at different paths, gave the same `synth.v`, `final.def` and GDS, and no XOR difference (run record "A build that every clone repeats").
- The bands sized from the measured units, judged at placement against run 27: WNS at SS +87.1 ps against +74.5 ps, 5% less wirelength, the same congestion (run record "Placed timing at the slow corner", section "Band widths from the measured units (runs 28a to 28c)").
- The whole sign-off line of scripts/signoff.sh counts SIGNOFF PASS only (tests/verdict, in CI).
- flow/pdn.tcl writes exactly the committed bump feed points.

## Open

- Release 1.7 is not signed off: its sign-off is SIGNOFF OPEN on the die goal alone (run 41). No clean `make signoff` of one commit has run for release 1.7, and no run has yet compared its figures with the runs/signoff.csv that run 41 recorded (review P5).
- The die goal is missed: 56,583 um2 in run 41 against 55,000 um2 (signoff/pending). About 850 um2 of routed cells would have to go (790 um2 of synthesized cells with the growth of 1.080). The fold control's active and processing configurations, the estimator's search and now the captured configuration keep their hold muxes because their loads are not known a cycle ahead, the ADC FIFO and the register file have no gates because the `clk_adc` and `hclk` trees clone no gates yet, and the inverters after the flops' QN outputs (543 um2 in run 37) were not addressed.
- The `clk_core` tree's margin: run 41 has 338.5 ps of 350 ps and a skew of 59.0 ps of 80 ps at SS (run 39: 343.9 and 70.5 ps, run 37: 333.9 and 50.0 ps on nearly the same RTL). Why run 39 came closer to the limit was not traced.
- Run 37 missed the clock-pin slew at TT (65.7 ps against 60 ps) on the 32 registers of one leaf buffer, and runs 39 and 41 passed (50.6 and 52.6 ps). The leaf clustering bounds span and fanout but not the routed wire, so a later placement can miss again.
- The chain reorder after the clock tree can leave a long scan hop to an x1 flop, which routing's estimates do not flag (run 41, 116 um, found by extraction); the ECO stage repairs it, but the reorder does not bound the hop.
- Mutant survivors in run 41's sign-off (27 of 30 and 18 of 20 caught): the FIFO's read-side flush term stuck at 1 and its write-side flush value stuck at 1, a kept prefix net of a fold adder, a fold bank's read-word bit above the ten bits that the correlator keeps, and the bank select in a fold bank's gate enable (it only opens the gate in extra cycles). No bench was added for them in this change.
- Weaknesses of the new bench checks: the late-capture trials aim at 2 ns before a fold's last pair and rely on the measured delay from the port to the fold boundary (about 8 ns), so a change of two cycles in that latency could move the window away from the trials; the bench then does not notice. Sets A and B of a trial give the same result, so a boundary that takes B in place of A is not seen. The trials run only at the bench's own clock phases with `clk_core` at 1 ns. Power-up values are random only in `reset_bus` and `reset_all` (seed 1). The check of the result port skips an edge at which `rst_core_n` changes in the same time step, judges the edges after the pin rises only once, four edges later, and `reset_core` drops the reset at one point of the cycle only.
- The bench still pulses `hresetn` for 2 `hclk` cycles, below the minimum of 3 cycles that the interface description now gives; those runs pass, and no run holds `hresetn` for exactly 3 cycles.
- Other outputs with a valid or ready meaning were read against their resets, not tested: `hreadyout` is set by `hresetn` on the first `hclk` edge at which the register file sees it, and every transfer and write is blocked on the edges at which `hresetn` is low, since `hresetn` is synchronous to `hclk` and reaches the register file without a synchronizer. Before that first edge at power-up `hreadyout` holds its power-up value, while a master in reset drives no transfer. The ADC port has no ready; the pairs it takes in the two `clk_adc` edges before its synchronized reset arrives are flushed with the FIFO.
- At tag v1.6 the synthesis of release 1.6's patched copy carries Yosys `src` attributes with the relative path to the copy, so its `synth.v` repeats byte for byte only where build/ is linked the same way (as `../build` in runs 34b, 35 and 35b). Main's synthesis reads the checkout and does not have this.
- The metal-only flow at tag v1.6 has two known faults that no flow fixes yet, and the next metal-only change must fix them first (specification, section Spare cells). Its routing holds the old nets as special boxes of shape type NONE without their RECT patches, so the router missed six corner-spacing markers and release 1.6 routed 8 old nets as regular ones, 2 of which moved (run record "Result-full ECO runs", section Cause of the corner-spacing markers). Its wiring session's bare `drt::check_drc` reports false markers at its tile edges (62 between old nets on release 1.6) and cannot tell them from real ones, so a later change with a wire at a tile edge would stop after six attempts (same record, section Markers between old nets).
- Sign-off's `[frozen]` `layers` key names the layers that must stay unchanged, so release 1.6's configuration lists M5 to M9 and V4 to V8 rather than the layers the edit may change; the constraint is the same.
- The bench cannot see the clk_core edge on which a third result is dropped, so the one-snapshot window in which `RESULT_FULL` shows a loss that `DROP_COUNT` does not yet count (interface description, section Result-full flag) is checked in the model only; the bench checks the order and that the count steps once within 40 hclk cycles.
- The scan inputs' hold margin of 55 ps after the tree is sized on run 31's losses (11 to 40 ps from that stage's estimate to sign-off); it is not checked again after routing by the flow itself, only by sign-off. A session of OpenROAD on run 31's extracted parasitics read those paths about 9 ps more kindly than sign-off: it counts 11.9 ps of input driver and pin wire ahead of the port buffer on `scan_in[1]` where sign-off's report counts none; why was not traced (run record "Whole sign-off runs", section Release 1.5).
- The spare gates' reach is 38.0 um against the floorplan check's bound of 40 um in run 32 and in release 1.6, which keeps one cell of each kind free in every cluster it uses, and the clk_adc spare flops' 112.0 um against 125 um (the core reset's synchronizer by the north reset pin).
- The channel-response read wires are 47% longer than in run 27 with the new bands (north-south); the cause was not analysed (run record "Placed timing at the slow corner").
- The global-routing database of two clones differs by 56 bytes while everything written from it agrees; not traced (run record "A build that every clone repeats").
- The setup loss on `res_ready` into `u_detect.spare_data` since run 23 lies at the clock-tree stage, where its capture registers sit on lighter, earlier leaves (4.7 ps of 15.3 ps); the rest was not traced past that stage, and no flow change was kept (run record "Whole sign-off runs", section "Run 27's port path and clock-pin slew").
- Run 27's clock-pin slew of 57.0 ps at `u_corr_seq.done` comes from the route of that leaf on M2 and M3 (1,738 ohm to the pin); the global router keeps only clock nets without registers on M4 and up. No bound was added (same record).
- The general cone-limited ECO repair (`make eco-repair`) matched run 27's repair of the antenna enable exactly, but its routing was stopped by the out-of-memory killer, so the routed result and its closing check were not rerun (run record "Antenna enable in the RTL").
- flow/image.py draws the cells as empty outlines, because KLayout loads the LEF masters without their layouts; the routed picture shows the wires and the spare clusters only.
- The static drop peaks at row ends beside the macro columns and at clock buffers (run 32: VDD at a filler beside the fold 1 column, VSS at a clk_core tree buffer; run record "Hand-off views and IR-drop maps"). It is within the limit (1.06% against 3%).
- `make check-sdc` (not in CI) flags the inverters on the fold adders' kept prefix nets in the synthesized netlist, which the floorplan stage removes.
- The specification's planned size of about 52,000 cells is exceeded (88,826 after synthesis in run 41) for the reasons given in the specification, section Size; the locked ceiling of 104,000 holds.

## Hand-off views

Every view is under build/lishui_acq/; `make signoff` builds them all. At tag v1.6, release 1.6's views are under the same names in build/lishui_acq_metal/. `make gds` also writes `final.gds.sha256`. At tag v1.4, release 1.4's views are under the same names in build/lishui_acq_eco/. The chip integration notes (Lishui-ACQ chip integration, sections Release 1.5 to Release 1.7) say what changed for the chip: for release 1.7 a smaller outline with the same pin edges and order, and therefore a new LEF, GDS, netlist, SPEF, timing models and test patterns.

| view | make target | path |
|---|---|---|
| GDS | `make gds` | `final.gds` |
| LEF abstract | `make views` | `views/lishui_acq.lef` |
| Liberty timing models, func and capture at SS and FF | `make views` | `views/lishui_acq_{func,capture}_{slow,fast}.lib` |
| netlist, without and with supplies | `make views` | `views/lishui_acq.v`, `views/lishui_acq_pg.v` |
| SPEF, maximum and minimum RC | `make views` | `views/lishui_acq_{max,min}.spef` |
| SDC per mode, as the chip reads it | `make views` | `views/lishui_acq_{func,shift,capture}.sdc` |
| scan chain description | `make chains` | `chains.txt` |

## Tools

The project's sign-off is the machine's `signoff` command (version 1.6d here); only its SIGNOFF PASS signs the block off.
It also needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lishui_acq` |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, its checks and the case generator |
| tests/cases/ | vectors written by `model/gen_cases.py` (the workload case is locked with the testbench), a doctored timing model that the views comparison must reject, and release 1.7's outline and pins (`scripts/outline_table.tcl`) |
| tests/activity/ | the workload run with a monitor that counts each unit's activity over a fold (runs/activity.txt) |
| tests/occ/, tests/reset_x/, tests/scan/ | four-state simulations of the clock controllers, of the reset and of scan shift |
| tests/faults/ | deliberate faults that the project's own checks must catch |
| tests/used_spares/ | the floorplan check on a database with spares reconnected in memory, with its tables in tests/cases/used_spares |
| constraints/ | one SDC per mode |
| flow/ | synthesis settings and our own floorplan, spare-cell, scan, power-grid, placement, clock-tree, routing, ECO and finishing stages |
| signoff/ | the sign-off configuration, its shared tables and the specification's locked limits |
| doc/ | specification (plan.rst), interface, design review, scan and clock control, the antenna enable and release 1.4's ECO, release 1.6's ECO (metal_eco.rst), release note, chip integration |
| runs/ | run table, run records, the sign-off figures (signoff.csv) and the layout pictures |
| scripts/ | CI, the floorplan, outline and spare check, the clock-tree report, the register-name report, the sign-off verdict reader, the whole sign-off with the project's own checks, the comparison of two builds, and power and area by unit and kind (power_area.tcl and .py) |

## Building and testing

    make place          # synthesis, floorplan, scan swap, power grid, placement, spare cells and scan stitching into build/lishui_acq
    make gds            # then clock trees, routing, the routed ECO stage, fillers, the final database and the GDS with its sha256
    make views          # the hand-off views of the final database (make signoff builds them too)
    make signoff        # the whole build, sign-off and the project's own checks
    make pictures       # the routed block's cells by unit and its clk_core tree (make signoff draws them too)
    make check-floorplan
    make outline-fault  # the floorplan check must reject a core one column wider
    make gds-xor SECOND=OTHER.gds   # the shapes of the GDS against another stream; make gds-xor-fault must find one added rectangle
    bash scripts/repro_compare.sh BUILD_A BUILD_B   # two builds of one commit: netlist, DEF and GDS byte for byte, and the shapes
    make eco            # the routed ECO stage with whole-block repair, which make gds runs; ROUTED=8_route builds the GDS without it
    make eco-repair EDIT=flow/change.tcl   # a change on the routed block, its cone repaired in every mode and corner; make eco EDIT=... routes it
    make eco-check-fault                   # the ECO's closing check must fail with clk_core at 900 ps
    bash .ci/run        # the CI checks; the last line is 'N passed, N failed'

`bash .ci/run` is the test command.
It runs `signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants`, the model checks, the sign-off verdict reader on its seven cases, the capture and reset simulations, the flow through placement with its scan chains and spare cells, `signoff run --early` on the placed database, the floorplan, outline, spare and scan check with its two rejected floorplans (a core one column wider, and flops not yet swapped for scan flops), and the scan shift simulation on the placed netlist with its rejected broken chain.
CI also runs the floorplan check's used-spare cases (`make check-used-spares`).
`make signoff` runs `signoff run` whole and then the scan shift simulation on the routed netlist, the reset simulation, the capture simulation, the clock-tree report, the floorplan check on the routed database and the GDS shape check's fault case (scripts/signoff.sh).
Each stage is redone when the content of its inputs changes.
`python3 scripts/register_names.py NETLIST.v` lists the RTL registers without a flip-flop of the same name, and the other way round.

## Earlier releases

Each earlier release is rebuilt from its tag in a fresh clone and judged against its own release's bench and limits.
Sign-off compares the checkout with the lock folder beside it, which for release 1.7 holds the limits and the workload case (and tb/pending, which is not copied). A tag up to v1.6 predates this lock, so the lock folder must hold the limits alone, as the tag commits them, or the lock check can fail.

| release | tag | command | published GDS sha256 |
|---|---|---|---|
| 1.6 | v1.6 | `make signoff` (7 threads), after release 1.5 | `864f80b4d5311ac64da4e996225aaa72eb097e88cd1746bb2bf403a60a735162` (build/lishui_acq_metal/final.gds) |
| 1.5 | v1.5 or v1.6 | `make signoff THREADS=7` at v1.5, or `make gds` at v1.6 | `620cdf3e37a73603fac0d18bd9603d7388599f521286a097859b14589ecbbf79` (build/lishui_acq/final.gds) |
| 1.4 | v1.4 | `make signoff THREADS=8`, after release 1.3 | none, see below |
| 1.3 | v1.3 | `make signoff THREADS=8` | none, see below |

At tag v1.6, `make signoff` rebuilds release 1.5, checks its GDS against the published sha256 and then makes release 1.6 in build/lishui_acq_metal by the metal-only change, as run 35 did; `make metal-layout` builds release 1.6 without the sign-off. The metal-only flow (the patch in eco/, flow/metal_*, its netlist trace, mask-layer check, sign-off configuration, make targets and CI step) is retired from main, because main's sources now carry the change. The next metal-only change starts from those scripts at v1.6, with the fixes given in the specification, section Spare cells.
At tag v1.4, one `make signoff THREADS=8` builds and signs off release 1.3 in build/lishui_acq and its antenna enable ECO, release 1.4, in build/lishui_acq_eco, as run 27 did.
At tag v1.3, `make signoff THREADS=8` builds and signs off release 1.3 alone.
Neither tag has the repeatable synthesis of release 1.5, so a rebuild gives an equivalent layout, not the same bytes (run record "A build that every clone repeats").
The ECO that made release 1.4 (its patch, edit, repair and wire scripts, its sign-off configuration, its make targets and its CI step) is retired from main. Its note (Lishui-ACQ antenna enable ECO), its run record and runs/eco_change.png stay as records of release 1.4, and the parts that a later change on a routed database reuses stay as general stages (`make eco`, `make eco-repair`, the closing check `make eco-check` and its fault case).
`make eco` and its closing check are now part of `make signoff` (run 41). The stages of a scripted change (`make eco-repair EDIT=...` with flow/eco_record.tcl, flow/eco_repair.tcl and flow/eco_wires.tcl, and `make eco-check-fault`) are outside `make signoff` and CI, since release 1.7 needs no change on its routed block; the cone repair's sessions last ran on a copy of run 27's ECO database when commit `3996a2f` added them, and the closing check on release 1.6's change at tag v1.6 (commit `1b78367`).
