# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block of run 21: signal wires on M2 to M7 over the cells, supply straps left out](runs/route.png)

The routed block of run 21 (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the channel-response column and the output band. M6 (purple) carries the bands' traffic over the macro columns.

## Status

The block is **not signed off**. Release 1.0 (doc/release.rst) hands it over with the misses listed below.
It is built at full size from a clean checkout to GDS and the hand-off views by `make signoff`: scan chains stitched by placement, a scan-enable tree, designed clock trees, test-mode hold repair, routing, fillers, GDS and views, then `signoff run signoff/lishui_acq.toml` in func, shift and capture and the project's own checks.
Every miss is listed in signoff/pending with its figure.

Figures below come from run 21 of runs/README.rst, a `make signoff THREADS=8 RECORD=1` of commit `7413d79` from a clean clone (runs/signoff.rst).
Its sign-off failed seven checks, four of them only on run 20's rows that were still in signoff/pending.
Run 21b repeated `signoff run` on run 21's build with the pending rows of commit `59454bb`, which changes no flow input, and ended `SIGNOFF FAIL: 24 passed; failed: ir; open: slack, electrical`. Its ir check refused the new bump feed points of that commit (the top row lies above the straps), so the next commit restores the points that run 21 passed with, and run 21c repeated the ir check with them and passed (1.05% on VDD, runs/signoff.rst).
runs/signoff.csv holds run 21's figures.
Commits after `7413d79` change documents, the sign-off configuration and an ECO target that is not in the chain to the GDS (`make eco`), so `make signoff` of the current commit rebuilds run 21's layout.

| target | specification | measured | source |
|---|---|---|---|
| detection rate: fold processing span | at most 16,282 cycles | 14,064 cycles | `bench_fold_cycles`, run 21 |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | met in every mode: +60.0 ps func, +68.9 ps capture, +318.6 ps shift | sign-off, run 21 |
| hold at SS, TT and FF | no negative slack | -3.4 ps at FF on 6 channel-response macro inputs, in every mode; SS and TT met | sign-off, run 21 |
| skew within a domain | 80 ps | clk_core 53.8 ps, clk_adc 27.1 ps, hclk 39.0 ps (worst over modes and corners) | `scripts/clock_report.sh`, run 21 |
| insertion delay from the pin | 350 ps | clk_core 284.4 to 338.2 ps, clk_adc 169.1 to 196.1 ps, hclk 188.8 to 227.8 ps at SS; clk_scan_core in shift 306.2 to 360.0 ps | `scripts/clock_report.sh`, run 21 |
| clock-pin slew at TT | 60 ps | 51.5 ps | sign-off, run 21 |
| data slew | 320 ps | 368.5 ps at FF, 351.0 ps at SS (60 pins, 43 of them on one FIFO read-address net) | sign-off, run 21 |
| SLVT share | at most 32% of cells | 9.6% | `scripts/clock_report.sh`, run 21 |
| static IR drop per rail | 3% | 1.05% on VDD (7.35 mV), 1.00% on VSS | sign-off, run 21 |
| power on the workload | no limit (the plan expects about 110 mW) | 115.2 mW | sign-off, run 21 |
| utilization | 56% | 55.54% routed | sign-off, run 21 |
| die area | at most 58,000 um2 | 57,152 um2 (core 296.35 x 185.76 um) | sign-off goals, run 21 |
| cell instances | about 52,000 planned, at most 104,000 | 89,218 after synthesis, 89,207 routed (taps and fill aside) | sign-off, run 21 |
| function against the reference model | every bench run passes | 18 of 18 bench items, gate-level 24 of 24; mutants 28 of 30 (survivors explained in runs/mutation.rst) | sign-off, run 21 |
| scan shift through every chain | every chain shifts | 16 of 16 chains on the routed netlist | `tests/scan/run.sh`, run 21 |
| four-state reset and capture | no unknown control output; two pulses, no runt | both pass | `tests/reset_x`, `tests/occ`, run 21 |
| DRC and routing | no class beyond a stock block's, no router violation | 0 markers, 0 violations | sign-off, run 21 |
| whole sign-off in func, shift, capture | SIGNOFF PASS | run 21b: 24 checks pass, hold and slew open, ir refused the new feed points (run 21 and 21c pass it with the restored ones) | sign-off, runs 21, 21b and 21c |

## Closed

- Setup at SS in every mode. Capture's miss of run 20 (-204.6 ps on scan_en) went with the scan-enable tree built by location (flow/scan_enable_tree.tcl).
- Hold from the scan inputs in shift and capture, by repair in a session of each test mode and corner (flow/test_hold.tcl).
- clk_core insertion and skew in func and capture, by a four-way trunk and larger controller cells (doc/plan.rst, runs/cts.rst); clk_adc and hclk meet their budgets in every mode and corner.
- Clock-pin slew at TT, with each SRAM on a leaf of its own.
- DRC and routing: the trunk's non-default rule keeps the minimum width with double spacing.
- The rtl check's six detector registers: the detector's bias is a constant row after the partial registers, and the rtl check of run 21b proves every register.
- The crossings to the scan outputs in func are listed with their reason.
- The hand-off views (LEF, Liberty timing models, netlists, SPEF, SDC) are built by `make views` and by `make signoff`, and each timing model is compared with the block's own timing (doc/integration.rst).
- Routed utilization (55.54%) and the die area goal (57,152 um2) pass.

## Open

- Hold at FF: -3.4 ps on 6 channel-response macro inputs. The routed ECO stage (`make eco`) fixes those six on run 21's database and routes clean in three sessions, but another input of the same macro then misses by 1.4 ps (runs/eco.rst), so it is not in the flow yet.
- Data slew: up to 368.5 ps against 320 ps on 60 pins, mostly one FIFO read-address copy that drives 89 storage-mux inputs through one buffer and a cophase multiplier operand.
- clk_scan_core insertion in shift at SS: 360.0 ps against 350 ps; clk_scan's port buffer and scan gate are slower than clk_core's path.
- The rtl check of run 21 failed on the ADC FIFO's read pointer and 4,568 registers behind it, while the same check on the same database passed in run 21b and twice alone (runs/signoff.rst). The cause was not traced.
- flow/pdn.tcl writes its top row of bump feed points above the M9 straps' end, so signoff/lishui_acq.power.toml still holds the points of an earlier outline, all of which lie on the current straps.
- `make check-sdc` (not in CI) flags the inverters on the fold adders' kept prefix nets in the synthesized netlist, which the floorplan stage removes; it was not changed.

## Hand-off views

Paths are under build/lishui_acq/. doc/integration.rst says how the chip uses them.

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
    make eco            # the routed ECO stage, off the chain to the GDS (runs/eco.rst)
    make check-floorplan
    bash .ci/run        # the CI checks; the last line is 'N passed, N failed'

`bash .ci/run` is the test command.
It runs `signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants`, the model checks, the capture and reset simulations, the flow through placement with its scan chains, `signoff run --early` on the placed database, the floorplan and scan check, and the scan shift simulation on the placed netlist with its rejected broken chain.
`make signoff` runs `signoff run` whole and then the scan shift simulation on the routed netlist, the reset simulation, the clock-tree report and the floorplan check on the routed database (scripts/signoff.sh).
Each stage is redone when the content of its inputs changes.
`bash .ci/run` on a fresh clone of commit `0c07f15` (run 21's documents, before the record of run 21c) gave 12 passed, 0 failed in about 20 minutes, with an empty HOME.
