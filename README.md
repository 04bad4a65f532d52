# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block of run 23: signal wires on M2 to M7 over the cells, supply straps left out](runs/route.png)

The routed block of run 23 (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the channel-response column and the output band. M6 (purple) carries the bands' traffic over the macro columns.

## Status

Release 1.2 hands the block over (release note Lishui-ACQ release 1.2).
Its layout is that of run 23, one `make signoff THREADS=8 RECORD=1` of commit `74d665c` from a clean clone (run record "Whole sign-off runs", section Run 23), which ended `SIGNOFF OPEN lishui_acq (not signed off): 26 passed; open: rtl`.
Every other sign-off check and every project check passed in that run.
The one open check is the rtl check inside a whole sign-off run, a tool item in signoff/pending: in the whole run it switched to a second, optimised read of the RTL and failed, while the same check alone on run 23's build (`signoff run --only rtl`) proved every register and SRAM input in 292 s.
That check alone stands in for it, and it is no sign-off.
The last SIGNOFF PASS is run 22c, the whole `signoff run` of commit `eca4378` on run 22's build, which is the same flow as run 23 (`SIGNOFF PASS lishui_acq: 27 passed`).
It is built at full size from a clean checkout to GDS and the hand-off views by `make signoff`: scan chains stitched by placement, a scan-enable tree, designed clock trees, test-mode hold repair, routing, fillers, GDS and views, then `signoff run signoff/lishui_acq.toml` in func, shift and capture and the project's own checks.

Figures below come from run 23 in the table of Runs, and runs/signoff.csv holds its figures.
Commits after `74d665c` change documents, the pending rows' text, the ECO stage that is not in the default chain (`make eco`) and the choice of routed database for the fillers (`ROUTED`, `8_route` by default), so `make signoff` of the current commit runs the same flow as run 23.

| target | specification | measured | source |
|---|---|---|---|
| detection rate: fold processing span | at most 16,282 cycles | 14,064 cycles | `bench_fold_cycles`, run 23 |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | met in every mode: +52.8 ps func, +61.6 ps capture, +354.0 ps shift | sign-off, run 23 |
| hold at SS, TT and FF | no negative slack | met in every mode: +7.4 ps at FF, +13.7 ps at TT, +21.0 ps at SS | sign-off, run 23 |
| skew within a domain | 80 ps | clk_core 55.8 ps, clk_adc 23.6 ps, hclk 48.5 ps (worst over modes and corners) | `scripts/clock_report.sh`, run 23 |
| insertion delay from the pin | 350 ps | clk_core 271.6 to 327.4 ps, clk_adc 168.5 to 192.1 ps, hclk 178.0 to 226.5 ps at SS; clk_scan_core in shift 273.6 to 329.4 ps | `scripts/clock_report.sh`, run 23 |
| clock-pin slew at TT | 60 ps | 55.1 ps | sign-off, run 23 |
| data slew | 320 ps | 311 ps at SS, no pin over | sign-off, run 23 |
| SLVT share | at most 32% of cells | 10.5% | `scripts/clock_report.sh`, run 23 |
| static IR drop per rail | 3% | 1.45% on VDD (10.14 mV), 1.31% on VSS | sign-off, run 23 |
| power on the workload | no limit (the plan expects about 110 mW) | 115.5 mW | sign-off, run 23 |
| utilization | 56% | 55.75% routed | sign-off, run 23 |
| die area | at most 58,000 um2 | 57,152 um2 (core 296.35 x 185.76 um) | sign-off goals, run 23 |
| cell instances | about 52,000 planned, at most 104,000 | 89,070 after synthesis, 90,857 routed (taps and fill aside) | sign-off, run 23 |
| function against the reference model | every bench run passes | 18 of 18 bench items, gate-level 24 of 24; mutants 28 of 30 (survivors explained in the run record "Function checks and mutants", section "The fold adder's survivor") | sign-off, run 23 |
| scan shift through every chain | every chain shifts | 16 of 16 chains on the routed netlist | `tests/scan/run.sh`, run 23 |
| four-state reset and capture | no unknown control output; two pulses, no runt | both pass | `tests/reset_x`, `tests/occ`, run 23 |
| DRC and routing | no class beyond a stock block's, no router violation | 0 markers, 0 violations | sign-off, run 23 |
| whole sign-off in func, shift, capture | SIGNOFF PASS | run 23: SIGNOFF OPEN, 26 checks passed, rtl open as a tool item; run 22c on run 22's build: SIGNOFF PASS, 27 passed | sign-off, runs 22c and 23 |

## Closed

- Setup at SS in every mode, and hold at SS, TT and FF in every mode. The SRAM inputs, which need 50 ps of hold, get a second repair after global routing with 25 ps of margin, since routing took up to 14.5 ps from the estimate on those paths (specification, section Repair margins).
- Data slew: placement splits every net above 48 loads, and slew repair after global routing has 20% of margin.
- Clock insertion and skew in every domain, mode and corner, with clk_scan's own port buffers (run record "Scan stitching and clock trees", section "Scan clock port and SRAM inputs"); clock-pin slew at TT.
- DRC and routing: no marker and no router violation.
- Crossings, with the FIFO's pointers kept as registers of their own and the synchronizer entry naming the Gray pointers only.
- The hand-off views (LEF, Liberty timing models, netlists, SPEF, SDC) are built by `make views` and by `make signoff`, and each timing model is compared with the block's own timing (chip integration notes, section Views).
- Routed utilization (55.75%) and the die area goal (57,152 um2) pass.
- flow/pdn.tcl now writes exactly the committed bump feed points.

## Open

- The rtl check inside a whole sign-off run (tool item): in runs 21, 22, 22b, 23 and 23b it switched to a second, optimised read of the RTL and failed, while in runs 21b and 22c and in every run of the check alone it proved every register and SRAM input of the same databases. Fewer parallel checks (`-j 4`, run 23b) and a smaller `patience` for the check alone changed nothing, and the cause is not known. signoff/pending keeps its two items with reasons that start with `tool:`, so that a failure of that kind is shown as open. `signoff run --only rtl` stands in when it happens, and that is no sign-off.
- So the clean `make signoff` of run 23 ended SIGNOFF OPEN on that item alone, and no clean `make signoff` has yet ended SIGNOFF PASS.
- The routed ECO stage (`make eco`) is not in the default chain, since the routed blocks of runs 22 and 23 need no ECO. On run 21's database it ends with no timing, slew or capacitance miss, and `make gds ROUTED=8_eco` builds the GDS from its result (run record "ECO stage on the routed block", section "Hold margin and closing check on run 21"). Only sign-off's layout and timing checks were run on that result, and they passed.
- The static drop peaks where a clk_core trunk buffer (BUFx24) sits at the first site of a row beside the fold 1 and 2 column (run record "Hand-off views and IR-drop maps", section "IR-drop maps of run 23"). It is within the limit and was left.
- `make check-sdc` (not in CI) flags the inverters on the fold adders' kept prefix nets in the synthesized netlist, which the floorplan stage removes; it was not changed.

## Hand-off views

Paths are under build/lishui_acq/. The chip integration notes (Lishui-ACQ chip integration) say how the chip uses them.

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
| tests/cases/ | vectors written by `model/gen_cases.py`, and a doctored timing model that the views comparison must reject |
| tests/occ/, tests/reset_x/, tests/scan/ | four-state simulations of the clock controllers, of the reset and of scan shift |
| tests/faults/ | deliberate faults that the project's own checks must catch |
| constraints/ | one SDC per mode |
| flow/ | synthesis settings and our own floorplan, scan, power-grid, placement, clock-tree, routing and finishing stages |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | specification (plan.rst), interface, design review, scan and clock control |
| runs/ | run table, run records, the sign-off figures (signoff.csv) and the layout pictures |
| scripts/ | CI, the floorplan and scan check, the clock-tree report and the whole sign-off with the project's own checks |

## Building and testing

    make place          # synthesis, floorplan, scan swap, power grid, placement and scan stitching into build/lishui_acq
    make gds            # then clock trees, routing, fillers, the final database and the GDS
    make views          # the hand-off views of the final database (make signoff builds them too)
    make signoff        # the whole sign-off run and the project's own checks, a verdict line each
    make eco            # the routed ECO stage, off the default chain; ROUTED=8_eco builds the GDS from it
    make check-floorplan
    bash .ci/run        # the CI checks; the last line is 'N passed, N failed'

`bash .ci/run` is the test command.
It runs `signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants`, the model checks, the capture and reset simulations, the flow through placement with its scan chains, `signoff run --early` on the placed database, the floorplan and scan check, and the scan shift simulation on the placed netlist with its rejected broken chain.
`make signoff` runs `signoff run` whole and then the scan shift simulation on the routed netlist, the reset simulation, the clock-tree report and the floorplan check on the routed database (scripts/signoff.sh).
Each stage is redone when the content of its inputs changes.
`bash .ci/run` on a fresh clone of commit `0c04011` (the records of runs 23 and 23b) gave 12 passed, 0 failed in about 20 minutes, with an empty HOME.
