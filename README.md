# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block of release 1.4 (run 27e): signal wires on M2 to M7 over the cells, supply straps left out](runs/route.png)

The routed block of release 1.4, run 27's ECO database (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the channel-response column and the output band. M6 (purple) carries the bands' traffic over the macro columns. runs/units.png colours release 1.3's cells by unit, runs/clock_tree.png draws its clk_core tree by stage (both are byte for byte the same from runs 24 and 27), and runs/eco_change.png marks the cells that the ECO added.

## Status

**Release 1.4 and release 1.3 are signed off in one clean run.** Run 27 is one `make signoff THREADS=8 RECORD=1` of commit `ac6e761` from a fresh clone, with the locked limits beside it and an empty HOME (run record "Antenna enable ECO runs", section Run 27).
It built release 1.3, then the antenna enable ECO on that routed database, and signed off both:
`SIGNOFF PASS lishui_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS lishui_acq-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, each in func, shift and capture.
Every project check passed on both databases (`12 passed, 0 failed`): scan shift through all 16 chains, the reset and capture simulations, the clock-tree report and the routed floorplan.
The whole run took 3 h 31 min on eight threads, with nothing mended or rerun by hand.

Release 1.4 (release note Lishui-ACQ release 1.4) is release 1.3 with the per-antenna enable mask (`CTRL[7:4]`, `ID` revision 2), made as an ECO on release 1.3's routed database (Lishui-ACQ antenna enable ECO): 16 registers, 358 gates and 42 buffers added, 11 buffers and inverters removed, no old cell moved, and release 1.3's pins, pin order, outline and LEF abstract kept.
It is built at full size from a clean checkout to GDS and the hand-off views by `make signoff`: synthesis that keeps every register's RTL name, scan chains stitched by placement, a scan-enable tree, designed clock trees, test-mode hold repair, routing, fillers, GDS, views and pictures, then the ECO script on the routed database, its repair, routing, closing check, fillers, GDS and views, then `signoff run` of both configurations and the project's own checks.

Release 1.3 was first signed off by run 24, a clean `make signoff` of commit `e13c125` (run record "Whole sign-off runs", section Run 24), and the ECO was first made and signed off on a copy of run 24's build (run 24e). Run 27's release 1.3 is equivalent to run 24's but not the same layout, since synthesis writes the same netlist in another order on another clone; its placement pictures and LEF abstract are the same byte for byte, and its routing differs slightly (run record "Whole sign-off runs", section Run 27).

Figures below come from run 27 (rows 27 and 27e in the table of Runs), and runs/signoff.csv holds them for both configurations.
Commits after `ac6e761` change only documents and records.

| target | specification | release 1.4 (run 27e) | release 1.3 (run 27) | source |
|---|---|---|---|---|
| detection rate: fold processing span | at most 16,282 cycles | 14,064 cycles | 14,064 cycles | `bench_fold_cycles` |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | +36.3 ps func, +46.7 ps capture, +475.2 ps shift | +37.5 ps func, +46.1 ps capture, +475.2 ps shift | sign-off |
| hold at SS, TT and FF | no negative slack | +5.5 ps at FF, +16.0 ps at TT, +27.2 ps at SS | +5.0 ps at FF, +16.0 ps at TT, +27.2 ps at SS | sign-off |
| skew within a domain | 80 ps | clk_core 58.5 ps, clk_adc 30.4 ps, hclk 40.5 ps | clk_core 59.1 ps, clk_adc 30.4 ps, hclk 40.3 ps | `scripts/clock_report.sh`, worst over modes and corners |
| insertion delay from the pin | 350 ps | at SS: clk_core 281.0 to 339.5 ps, clk_adc 160.0 to 190.4 ps, hclk 179.9 to 220.4 ps; clk_scan_core in shift 281.3 to 331.4 ps | at SS: clk_core 280.3 to 339.4 ps, clk_adc 160.0 to 190.4 ps, hclk 179.5 to 219.8 ps; clk_scan_core in shift 280.6 to 332.4 ps | `scripts/clock_report.sh` |
| clock-pin slew at TT | 60 ps | 47.6 ps | 57.0 ps | sign-off |
| data slew | 320 ps | 262 ps at SS, no pin over | 262 ps at SS, no pin over | sign-off |
| SLVT share | at most 32% of cells | 9.3% | 9.4% | `scripts/clock_report.sh` |
| static IR drop per rail | 3% | 1.19% on VDD (8.33 mV), 1.09% on VSS | 1.19% on VDD (8.33 mV), 1.09% on VSS | sign-off |
| power on the workload | no limit (the plan expects about 110 mW) | 115.5 mW | 115.4 mW | sign-off |
| utilization | 56% | 55.81% routed | 55.74% routed | sign-off |
| die area | at most 58,000 um2 | 57,316 um2 (core 297.22 x 185.76 um) | 57,316 um2 | sign-off goals |
| cell instances | about 52,000 planned, at most 104,000 | 91,945 routed (taps and fill aside) | 89,695 after synthesis, 91,540 routed | sign-off |
| function against the reference model | every bench run passes | 18 of 18 bench items, gate-level 24 of 24 with the antenna enable cases; mutants 28 of 30 | 18 of 18 bench items, gate-level 24 of 24; mutants 28 of 30 (survivors explained in the run record "Function checks and mutants", section "The fold adder's survivor") | sign-off |
| final netlist against the RTL | every register proved | 15,157 flip-flops paired by name and proved against the patched RTL, no random run | 15,141 flip-flops paired by name and proved, no random run | sign-off |
| scan shift through every chain | every chain shifts | 16 of 16 chains on the routed netlist | 16 of 16 chains on the routed netlist | `tests/scan/run.sh` |
| four-state reset and capture | no unknown control output; two pulses, no runt | both pass | both pass | `tests/reset_x`, `tests/occ` |
| DRC and routing | no class beyond a stock block's, no router violation | 0 markers, 0 violations | 0 markers, 0 violations | sign-off |
| ECO bounds | the ECO note's goals: cells added 650, moved 20, nets rerouted 1,200 | 416 added, 0 moved, 950 rerouted | not applicable | sign-off frozen and goals |
| whole sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed | sign-off |

## Closed

- The whole sign-off of both configurations from a clean checkout: run 27 (commit `ac6e761`) ended SIGNOFF PASS for release 1.3 and for its antenna enable ECO, with all 12 project checks passing. Run 24 had signed off release 1.3 alone.
- The rtl check inside a whole sign-off run. It used to send about 400 renamed, merged or dropped registers into a search whose 17 rounds each waited for a free core, and failed after 30 minutes of it in runs 21, 22, 22b, 23, 23b and a measured run on run 23's build. Synthesis now keeps every register's RTL name (flow/synth_canonicalize.tcl), and the check passed in 198 s inside run 24's whole run, with no search (run record "Whole sign-off runs", section The rtl check's search and register names). Its two `tool:` rows are removed.
- scripts/signoff.sh counts its sign-off line on the verdict word: SIGNOFF PASS passes, and OPEN, PARTIAL, FAIL, ERROR and a missing verdict fail (tests/verdict, in CI).
- Setup at SS in every mode, and hold at SS, TT and FF in every mode. The SRAM inputs, which need 50 ps of hold, get a second repair after global routing with 25 ps of margin, since routing took up to 14.5 ps from the estimate on those paths (specification, section Repair margins).
- Data slew: placement splits every net above 48 loads, and slew repair after global routing has 20% of margin.
- Clock insertion and skew in every domain, mode and corner, with clk_scan's own port buffers (run record "Scan stitching and clock trees", section "Scan clock port and SRAM inputs"); clock-pin slew at TT.
- DRC and routing: no marker and no router violation.
- Crossings, with the FIFO's pointers kept as registers of their own and the synchronizer entry naming the Gray pointers only.
- The hand-off views (LEF, Liberty timing models, netlists, SPEF, SDC) are built by `make views` and by `make signoff`, and each timing model is compared with the block's own timing (chip integration notes, section Views).
- Routed utilization (55.74%, 55.81% with the ECO) and the die area goal (57,316 um2) pass.
- flow/pdn.tcl writes exactly the committed bump feed points.

- The antenna enable (`CTRL[7:4]`, `ID` 0x41435102) as an ECO of release 1.3: its RTL, model, testbench and cases in eco/antenna_enable.patch, the twelve bench runs passing on the patched RTL, the model's 23 checks, and, built by `make signoff` in run 27, the layout change, a closing check of func, shift and capture at SS and FF, the ECO's whole sign-off and its project checks (Lishui-ACQ antenna enable ECO). The ECO keeps release 1.3's pins, pin order, outline and LEF abstract, and lies within the goals that its note derives.

## Open

- The routed ECO stage (`make eco`) is not in the default chain, since run 24's routed block needs no ECO. On run 21's database it ends with no timing, slew or capacitance miss, and `make gds ROUTED=8_eco` builds the GDS from its result (run record "ECO stage on the routed block", section "Hold margin and closing check on run 21"). Only sign-off's layout and timing checks were run on that result, and they passed.
- Setup margin fell from +52.8 ps (run 23) to +34.4 ps (run 24) and +37.5 ps (run 27) on the same input path (`res_ready` into `u_detect.spare_data`), and hold at FF from +7.4 to +5.7 and +5.0 ps. All pass. The logic and placement of that path did not change; at the clock-tree stage its capture registers sit on lighter, earlier leaves (4.7 ps of the loss), and the rest was not traced past that stage (run record "Whole sign-off runs", section "Run 27's port path and clock-pin slew").
- Run 27's release 1.3 has a clock-pin slew at TT of 57.0 ps at `u_corr_seq.done`, against 49.3 ps in run 24 and a limit of 60 ps. It passes. The leaf's placement is unchanged, and its route runs on M2 and M3 with 1,738 ohm to that pin, against 1,459 ohm and 47.0 ps in the ECO's route of the same placement (same record). The ECO reroutes that leaf and the worst pin there is 47.6 ps.
- The static drop peaks where a clk_core trunk buffer (BUFx24) sits at the first site of a row beside the fold 1 and 2 column (run record "Hand-off views and IR-drop maps", section "IR-drop maps of run 24"). It is within the limit and was left.
- `make check-sdc` (not in CI) flags the inverters on the fold adders' kept prefix nets in the synthesized netlist, which the floorplan stage removes; it was not changed.
- A fresh clone's release 1.3 layout is equivalent to run 24's but not the same, because synthesis writes the same netlist in another order on another clone; the ECO then meets a slightly different routed database each time (runs 24e, 26 and 27 in the run record "Antenna enable ECO runs"). Release 1.4's layout is run 27's.
- The ECO reroutes nets that it did not change (68 in run 27), among them one hclk leaf, two clk_core leaves and three scan-enable leaves, because the passes that clear markers between changed nets rip up the old nets beside them too. Sign-off counts 950 nets rerouted, more than the 790 changed and 68 untouched nets; the rest were not traced.
- No script checks that the ECO's added cells lie within the change's cone; the edit's and the repair's logs list them, and sign-off's frozen check counts them.
- The specification's planned size of about 52,000 cells is exceeded (89,695 after synthesis) for the reasons given in the specification, section Size; the locked ceiling of 104,000 holds.

## Hand-off views

Release 1.3's paths are under build/lishui_acq/, and release 1.4's, under the same names, under build/lishui_acq_eco/ (`make eco-views`; `make signoff` builds both). The LEF abstract is the same in both. The chip integration notes (Lishui-ACQ chip integration, section Release 1.4) say how the chip uses them.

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
| constraints/ | one SDC per mode |
| flow/ | synthesis settings and our own floorplan, spare-cell, scan, power-grid, placement, clock-tree, routing, ECO and finishing stages |
| signoff/ | the sign-off configuration, its shared tables and the specification's locked limits |
| doc/ | specification (plan.rst), interface, design review, scan and clock control, the antenna enable and release 1.4's ECO, release note, chip integration |
| runs/ | run table, run records, the sign-off figures (signoff.csv) and the layout pictures |
| scripts/ | CI, the floorplan, outline and spare check, the clock-tree report, the register-name report, the sign-off verdict reader, the whole sign-off with the project's own checks, and the comparison of two builds |

## Building and testing

    make place          # synthesis, floorplan, scan swap, power grid, placement, spare cells and scan stitching into build/lishui_acq
    make gds            # then clock trees, routing, fillers, the final database and the GDS with its sha256
    make views          # the hand-off views of the final database (make signoff builds them too)
    make signoff        # the whole sign-off run and the project's own checks, a verdict line each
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
`make signoff` runs `signoff run` whole and then the scan shift simulation on the routed netlist, the reset simulation, the capture simulation, the clock-tree report, the floorplan check on the routed database and the GDS shape check's fault case (scripts/signoff.sh).
Each stage is redone when the content of its inputs changes.
`python3 scripts/register_names.py NETLIST.v` lists the RTL registers without a flip-flop of the same name, and the other way round.

## Earlier releases

Release 1.3 and release 1.4 are rebuilt from their tags.
At tag v1.4, one `make signoff THREADS=8` builds and signs off release 1.3 in build/lishui_acq and its antenna enable ECO, release 1.4, in build/lishui_acq_eco, as run 27 did.
At tag v1.3, `make signoff THREADS=8` builds and signs off release 1.3 alone.
Neither tag has the repeatable synthesis of release 1.5, so a rebuild gives an equivalent layout, not the same bytes (run record "A build that every clone repeats").
The ECO that made release 1.4 (its patch, edit, repair and wire scripts, its sign-off configuration, its make targets and its CI step) is retired from main. Its note (Lishui-ACQ antenna enable ECO), its run record and runs/eco_change.png stay as records of release 1.4, and the parts that a later change on a routed database reuses stay as general stages (`make eco`, `make eco-repair`, the closing check `make eco-check` and its fault case).
