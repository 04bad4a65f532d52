# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block of release 1.5 (run 32): signal wires on M2 to M7 over the cells, spare-cell clusters in cyan, supply straps left out](runs/route.png)

The routed block of release 1.5, run 32 at commit `316563e` (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the band of the correlator sequencer and the detector, the channel-response column and the output band. The cyan boxes are the 39 spare-cell clusters. runs/units.png colours the same database's cells by unit with the spare clusters marked, runs/clock_tree.png draws its clk_core tree by stage, runs/eco_change.png marks the cells that release 1.4's ECO added, and runs/metal_change.png draws release 1.6's change (run 35): its 17 used spares in clusters 14, 19, 28 and 35, the new wires on M2 to M4 by layer, the rerouted old nets of the gate map in grey and the 2 old nets beside the change that the routing moved in cyan.

## Status

**Release 1.7 is under way and not signed off.** Main rebuilds the block from its RTL, which now carries release 1.6's function (`STATUS[4]` `RESULT_FULL`, `ID` 0x41435103, register interface revision 3), to recover power and area for the next revision of the chip. Its goals are at most 104 mW on the workload and a die of at most 55,000 um2 at 56% utilization, against release 1.6's 115.6 mW and 57,316 um2 (run 35), with the same function, clocks, modes, limits and data flow. The testbench and its workload case are locked from this release on and are release 1.6's. No `make signoff` of release 1.7 has run yet, so every figure below is release 1.5's or release 1.6's.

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

Four builds of release 1.5 ran (run record "Whole sign-off runs", section Release 1.5); the first three did not sign off, and each fault was fixed in the flow:

- Run 29 (commit `b4d243b`): clk_core insertion of 435.7 ps at SS against 350 ps, because the fold 3 column lies under the clk_core pin and legalization split its controller. Fixed in the clock-tree stage (`284b6b2`).
- Run 30 (run 29's build continued from the clock tree with that fix): SIGNOFF PASS and all 7 project checks, but the timing models failed their comparison on `res_valid` and `hrdata[0]`, whose port buffers the banded placement had left far from their pins. Fixed in placement (`2c7224e`).
- Run 31 (commit `2c7224e`, clean): models passed; sign-off missed shift hold by 14.8 ps at FF behind `scan_in[1]`. Routing had taken 11 to 40 ps of the scan inputs' hold from the clock-tree stage's estimate, and that stage repaired them with 15 ps of margin. The margin is now 55 ps (`316563e`).
- Run 32 (commit `316563e`, clean): signed off, as above.

`bash .ci/run` has not yet run on this commit. It passed on commit `d67497b` with release 1.6's flow: 18 passed, 0 failed in 13 min 54 s with an empty HOME. Since then the two checks of the metal-only flow (release 1.6's bench on the patched copy and the mask-layer check's fault case) have left CI, because the main bench is release 1.6's.

| target | specification | release 1.5 (run 32) | release 1.6 (run 35) | source |
| --- | --- | --- | --- | --- |
| detection rate: fold processing span | at most 16,282 cycles | 14,064 cycles | 14,064 cycles | `bench_fold_cycles` |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +43.2 ps func, +53.3 ps capture, +447.3 ps shift | +43.3 ps func, +53.2 ps capture, +447.3 ps shift | sign-off |
| hold at SS, TT and FF | no negative slack | +7.7 ps at FF, +14.2 ps at TT, +22.6 ps at SS | +7.7 ps at FF, +14.2 ps at TT, +22.6 ps at SS | sign-off |
| skew within a domain | 80 ps | clk_core 53.0 ps, clk_adc 33.8 ps, hclk 27.1 ps | clk_core 53.0 ps, clk_adc 33.8 ps, hclk 27.0 ps | `scripts/clock_report.sh`, worst over modes and corners |
| insertion delay from the pin | 350 ps | at SS: clk_core 277.4 to 330.4 ps, clk_adc 165.8 to 199.6 ps, hclk 169.0 to 196.0 ps; clk_scan_core in shift 277.3 to 330.3 ps | as release 1.5 (clk_core 277.4 to 330.4 ps at SS) | `scripts/clock_report.sh` |
| clock-pin slew at TT | 60 ps | 52.5 ps | 52.5 ps | sign-off |
| data slew | 320 ps | 297 ps at SS, no pin over | 297 ps at SS, no pin over | sign-off |
| SLVT share | at most 32% of cells | 8.5% | 8.5%, the same cells | `scripts/clock_report.sh` |
| static IR drop per rail | 3% | 1.06% on VDD (7.39 mV), 0.93% on VSS | 1.06% on VDD (7.39 mV), as release 1.5 | sign-off |
| power on the workload | no limit (the plan expects about 110 mW) | 115.6 mW | 115.6 mW | sign-off |
| utilization | 56% | 55.87% routed | 55.87% routed, the same cells | sign-off |
| die area | at most 58,000 um2 | 57,316 um2 (core 297.22 x 185.76 um), release 1.3's outline | 57,316 um2, release 1.5's outline and LEF | sign-off goals |
| spare cells for metal-only changes | at most 240 um2 (specification, section Spare cells) | 872 in 39 clusters, 104.0 um2 | 855 free and 17 used | floorplan check |
| cell instances | about 52,000 planned, at most 104,000 | 89,384 after synthesis, 91,809 routed (taps and fill aside) | 89,379 after synthesis of the patched RTL, 91,809 routed (the same cells) | sign-off |
| function against the reference model | every bench run passes | 18 of 18 bench items, gate-level 24 of 24; mutants 28 of 30 | 18 of 18 bench items on the patched RTL, gate-level 24 of 24; mutants 28 of 30 | sign-off |
| final netlist against the RTL | every register proved | 15,157 flip-flops paired by name and proved, with the 92 spare flops in, no random run | 15,159 flip-flops proved against the patched RTL's synthesis, the two spare flops paired with the new registers | sign-off |
| scan shift through every chain | every chain shifts | 16 of 16 chains on the routed netlist | 16 of 16 chains on the routed netlist | `tests/scan/run.sh` |
| four-state reset and capture | no unknown control output; two pulses, no runt | both pass | both pass on the patched RTL | `tests/reset_x`, `tests/occ` |
| DRC and routing | no class beyond a stock block's, no router violation | 0 markers, 0 violations | 0 markers, 0 violations | sign-off |
| ECO bounds | the ECO note's goals: no cell added, removed, moved or resized, nets rerouted 40 | not applicable (rebuilt from RTL) | 0 cells added, removed, moved or resized; 34 nets rerouted (at most 40) | sign-off frozen and goals |
| whole sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed | sign-off |

## Closed

- Release 1.6, signed off in one clean run: run 35 (commit `1b78367`, no THREADS or RECORD given) ended SIGNOFF PASS for release 1.5 (29 checks, record among them) and for release 1.6 (30 checks), with all 16 project checks passing. Release 1.6's checks include frozen (base layers, clock tree, ports, pins, pin order and outline kept, M5 to M9 and V4 to V8 unchanged, 0 cells added, removed, moved or resized, 34 nets rerouted against a bound of 40), equivalence with the patched RTL's synthesis (the two spare flops paired without an entry), the crossings with the new status bit declared, LVS, DRC, routing, bench, gate-level simulation and record. Its project checks were scan shift through all 16 chains, the reset and capture simulations of the patched RTL, the clock-tree report, the floorplan check with the table of 17 used spares, the GDS shape check's fault case, the mask-layer check (7 of 43 layers changed, all within M1 to M4 and V1 to V3) and the LEF comparison (byte for byte release 1.5's). The eight timing models passed their comparison. Run 35b, a second clone, repeated release 1.6's GDS (`864f80b4...`) byte for byte. Run 33 on a copy of run 32's build had given the same figures.
- runs/metal_change.png draws the old nets that release 1.6's routing moved as well as the change's 32 nets. flow/metal_moved.py compares the wiring of every old net beside the change in release 1.6's final DEF with release 1.5's, path by path, and lists those that differ. On run 35 it found `_000058_` (7 of 32 paths replaced) and `net16314` (17 of 97 paths gone, 26 added), and the other 6 kept their wiring. It found none with release 1.6's DEF on both sides and flagged a kept net once one of its points was shifted in a copy.
- Release 1.5 rebuilt at the default thread count: the synthesized netlists, final DEF files and GDS of runs 34b, 35 and 35b are run 32's byte for byte, so the check of the released sha256 before the edit passes from a clean clone with no THREADS given.
- The release 1.6 bench on the patched RTL: 12 runs, 18 items, the new bit and `ID` checked in every run, `STATUS` and `DROP_COUNT` read around the backpressure run's drop, and `rst_core_n` and `hresetn` alone with two results waiting; three runs fail on release 1.5's RTL, as they must. Coverage and mutants (28 of 30) as in release 1.5.
- The floorplan check on a database with reconnected spares: it reads the edit's table of used spares (`USED_SPARES`), holds each used spare to its listed connections and every free one to the tie rules, counts used and free by kind, and measures reach kind by kind to free spares. `make check-used-spares` (in CI) shows it passing with a table and failing without it, with one net doctored and on bad rows. The check on the placed database takes seconds instead of about 200 s.
- CI in about 20 minutes with release 1.6's bench: 18 passed, 0 failed in 14 min 23 s on commit `8a8f235` on an idle machine (18 min 7 s on `74998d0` beside a sign-off run and a placement), against 26 to 36 minutes before. The placed-block checks run side by side with pinned thread counts, and the spare cells' clock lookup is traced once per net (placement's database unchanged byte for byte).
- Release 1.5, signed off in one clean run: run 32 (commit `316563e`) ended SIGNOFF PASS with all 7 project checks passing and its four timing models within 5 ps, and run 32b, a second clone, repeated its GDS byte for byte (release note, section Release 1.5). The scan inputs' shift hold, which run 31 missed, passes: no path from a scan input is among the 25 worst hold paths in shift at FF.
- Release 1.4 and release 1.3, signed off in one clean run: run 27 (commit `ac6e761`) ended SIGNOFF PASS for both, with all 12 project checks passing. They are rebuilt from tags v1.4 and v1.3.
- The antenna enable in the RTL: bench 18 of 18 with `antenna_enable` in the default bench, coverage, mutants 28 of 30 (survivors explained in the run record "Function checks and mutants"), the model's 23 checks, and 15,157 flip-flops named as in release 1.4. In run 29's sign-off, equivalence and the RTL comparison passed with every register paired by name and the spare flops in.
- The kept outline: die 301.536 x 190.080 um and core from 2.160 um are fixed figures, and the floorplan check holds the outline, pins and pin order against release 1.3's table; CI shows it rejecting a core one column wider.
- Spare cells: 872 in 39 clusters, counted by kind on the placed and final databases, each within 40 um of any logic cell (38.0 um in run 32), their supply pins on VDD and VSS, gates and ties fixed and dont_touch, and the 92 spare flops on the chains and trees of their domains. Runs 29 and 32 passed equivalence, RTL comparison, LVS, DRC and the power grid with them, at a routed utilization of 55.87% (at most 56.3%).
- A build that every clone repeats: synthesis puts Yosys's pass-through buffers in a fixed order, and the GDS is written without time stamps. Runs 29 and 29b, 31 and 31b, and 32 and 32b, each two fresh clones of one commit at different paths, gave the same `synth.v`, `final.def` and GDS, and no XOR difference (run record "A build that every clone repeats").
- The bands sized from the measured units, judged at placement against run 27: WNS at SS +87.1 ps against +74.5 ps, 5% less wirelength, the same congestion (run record "Placed timing at the slow corner", section "Band widths from the measured units (runs 28a to 28c)").
- The whole sign-off line of scripts/signoff.sh counts SIGNOFF PASS only (tests/verdict, in CI).
- flow/pdn.tcl writes exactly the committed bump feed points.

## Open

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
- The specification's planned size of about 52,000 cells is exceeded (89,384 after synthesis) for the reasons given in the specification, section Size; the locked ceiling of 104,000 holds.

## Hand-off views

Every view is under build/lishui_acq/; `make signoff` builds them all. At tag v1.6, release 1.6's views are under the same names in build/lishui_acq_metal/. `make gds` also writes `final.gds.sha256`. At tag v1.4, release 1.4's views are under the same names in build/lishui_acq_eco/. The chip integration notes (Lishui-ACQ chip integration, sections Release 1.5 and Release 1.6) say what changed for the chip: for release 1.6 the same pins and LEF, but a new GDS, netlist, SPEF, timing models and test patterns.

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
| tests/cases/ | vectors written by `model/gen_cases.py`, a doctored timing model that the views comparison must reject, and release 1.3's outline and pins (`scripts/outline_table.tcl`) |
| tests/occ/, tests/reset_x/, tests/scan/ | four-state simulations of the clock controllers, of the reset and of scan shift |
| tests/faults/ | deliberate faults that the project's own checks must catch |
| tests/used_spares/ | the floorplan check on a database with spares reconnected in memory, with its tables in tests/cases/used_spares |
| constraints/ | one SDC per mode |
| flow/ | synthesis settings and our own floorplan, spare-cell, scan, power-grid, placement, clock-tree, routing, ECO and finishing stages |
| signoff/ | the sign-off configuration, its shared tables and the specification's locked limits |
| doc/ | specification (plan.rst), interface, design review, scan and clock control, the antenna enable and release 1.4's ECO, release 1.6's ECO (metal_eco.rst), release note, chip integration |
| runs/ | run table, run records, the sign-off figures (signoff.csv) and the layout pictures |
| scripts/ | CI, the floorplan, outline and spare check, the clock-tree report, the register-name report, the sign-off verdict reader, the whole sign-off with the project's own checks and the comparison of two builds |

## Building and testing

    make place          # synthesis, floorplan, scan swap, power grid, placement, spare cells and scan stitching into build/lishui_acq
    make gds            # then clock trees, routing, fillers, the final database and the GDS with its sha256
    make views          # the hand-off views of the final database (make signoff builds them too)
    make signoff        # the whole build, sign-off and the project's own checks
    make pictures       # the routed block's cells by unit and its clk_core tree (make signoff draws them too)
    make check-floorplan
    make outline-fault  # the floorplan check must reject a core one column wider
    make gds-xor SECOND=OTHER.gds   # the shapes of the GDS against another stream; make gds-xor-fault must find one added rectangle
    bash scripts/repro_compare.sh BUILD_A BUILD_B   # two builds of one commit: netlist, DEF and GDS byte for byte, and the shapes
    make eco            # the routed ECO stage with whole-block repair, off the default chain; ROUTED=8_eco builds the GDS from it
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
Sign-off compares the checkout with the lock folder beside it, which for release 1.7 holds the limits, the testbench and the workload case. A tag up to v1.6 carries an older testbench in tb/, so the lock folder must hold the limits alone, as the tag commits them, or the lock check fails.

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
