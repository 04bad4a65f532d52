# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block: signal wires on M2 to M7 over the cells, supply straps left out](runs/route.png)

The routed block (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the channel-response column and the output band. M6 (purple) carries the bands' traffic over the macro columns.

## Status

The block is **not signed off**.
It has been built once at full size to GDS: scan chains stitched by placement, clock trees, routing with no violations, fillers and GDS, and a whole `signoff run signoff/lishui_acq.toml` has judged it in func, shift and capture.
That run ends SIGNOFF OPEN: every check that fails is listed in signoff/pending with its figure, and the block stays unsigned until they pass.

Figures below come from the routed database of run 11 and the whole sign-off run 15 of runs/README.rst, on the constraints and sign-off configuration of commit `8ae41a6` with the pending list of the commit after it (runs/route.rst says which scripts built that database, and runs/signoff.rst what changed between the sign-off runs).
The stages were run one by one for runs 11 to 15. Run 16 then rebuilt the block from a fresh clone of `8ae41a6` with `make gds` and `make signoff`. The routing had no violations. Setup was -52.4 ps and hold -4.2 ps. The verdict was SIGNOFF FAIL on slack, because the capture row of the pending list came after that commit, and on record. The scan shift simulation passed. runs/signoff.rst has the rest.

| target | specification | measured | source |
|---|---|---|---|
| detection rate: fold processing span | at most 16,282 cycles | 13,898 cycles | `bench_fold_cycles`, sign-off run 15 |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | -54.6 ps at SS in func and capture, 42 endpoints (TNS -1.28 ns); shift, TT and FF meet | sign-off run 15 |
| hold at SS, TT and FF | no negative slack | -47 ps in func and -33 ps in shift from scan_in to the first flop of a chain (up to 30 endpoints); -5.1 ps in capture at FF | sign-off run 15 |
| skew within a domain | 80 ps | clk_core 116 ps, clk_adc 48 ps, hclk 49 ps (worst over modes and corners) | `scripts/clock_report.sh` on run 11 |
| insertion delay from the pin | 350 ps | clk_core 382 to 498 ps, clk_adc 333 to 381 ps, hclk 195 to 241 ps at SS | `scripts/clock_report.sh` on run 11 |
| SLVT share | at most 32% of cells | 9.2% | `scripts/clock_report.sh` on run 11 |
| static IR drop per rail | 3% | 1.11% (7.8 mV) | sign-off run 15 |
| power on the workload | no limit (the plan expects about 110 mW) | 118 mW, 87 mW of it the macros' stated power | sign-off run 15 |
| utilization | 56% | 56.06% at the floorplan, 57.3% placed, 59.27% routed | floorplan check, run 11 |
| outline | about 1.6:1, at least 172 um high | die 295.06 x 185.76 um (core 290.74 x 181.44 um), 1.60:1 | sign-off run 15 |
| cell instances | about 52,000 planned, at most 104,000 | 88,921 after synthesis, 101,893 routed (taps and fill aside) | sign-off run 15, run 11 |
| function against the reference model | every bench run passes | 12 of 12 runs on RTL, and on the synthesized and final netlists from four starts each; line coverage 100%, branch 99.8%; 29 of 30 and 19 of 20 mutants caught | sign-off run 15 |
| scan shift through every chain | every chain shifts | 16 of 16 chains, lengths 880 to 891 and 587, on the routed netlist | `tests/scan/run.sh` on run 11 |
| four-state reset | no control output unknown after reset | passes | `tests/reset_x/run.sh` in CI |
| whole sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, slack, clocks, rtl and sdc open | sign-off run 15 |

The cell count is 1.7 times the plan after synthesis and 2.0 times after routing.
The estimator and the detector hold most of the synthesis excess (about 26,000 cells each against 6,000 and 9,000 planned), because their 24 signed products take 1,500 to 2,000 cells each when mapped for 1 GHz at SS.
CORR_COLUMNS is therefore at its minimum of 12.
The clock-tree and routing stages add 9,555 hold buffers, most of them on the ADC inputs and on paths between branches of the clk_core tree (runs/cts.rst).

RTL freeze: the RTL is frozen at commit `65bbeaa`, where it last changed, and is unchanged since.
A later RTL change needs a reason from a report, a review or a failing test.
The measured areas and the outline that 56% would give are in runs/signoff.rst.

## Closed

- Scan: 16 chains stitched by placement in their own domains and reordered by clock-tree leaf, checked in CI by the floorplan check and by a shift simulation through every chain, which fails on a bypassed chain.
- Clock trees, routing, fillers and GDS, with no router violation, and a whole sign-off run in every mode.
- In that run, 24 checks pass: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, electrical, constrained, exceptions and goals.

## Open

- The clk_core tree: insertion up to 498 ps against 350 ps and skew 116 ps against 80 ps, with a long last level of the H-tree and delay buffers on the ungated branch (runs/cts.rst). Setup misses by 55 ps on paths from its latest leaves.
- Hold from scan_in to the first flop of each chain (the scan ports got functional budgets after this layout was built).
- Clock slew at 15 flops that the tree builder put straight on an H-tree branch net.
- 19 registers of the detector whose next state the `rtl` check finds different from the RTL, most likely because synthesis removed 7 constant low bits of the carry-save sums that feed them, not yet shown (equivalence with the synthesized netlist and gate-level simulation pass).
- Hold in capture on shift paths (-5.1 ps at FF), since the flow repairs hold in functional mode only.
- The limits give the scan ports no functional-mode budget, so `sdc` stays open on them (signoff/pending).
- Routed utilization 59.27% against the 56% target, from the hold buffers; the ADC inputs alone take about 1,900 of them, because clk_adc reaches its port registers about 350 ps after the pin.
- `make signoff` from a clean checkout (run 16) ran the whole sign-off and the scan shift simulation, but its reset, clock-tree and floorplan checks were not recorded before this landing.
- The hand-off views (LEF, Liberty, SPEF) are not built yet.

## Tools

The project's sign-off is the machine's `signoff` command (version 1.6d here); only its SIGNOFF PASS signs the block off.
It also needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lishui_acq` |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, its checks and the case generator |
| tests/cases/ | vectors written by `model/gen_cases.py` |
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
    make signoff        # the whole sign-off run and the project's own checks, a verdict line each
    make check-floorplan
    bash .ci/run        # the CI checks; the last line is 'N passed, N failed'

`bash .ci/run` is the test command.
It runs `signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants`, the model checks, the capture and reset simulations, the flow through placement with its scan chains, `signoff run --early` on the placed database, the floorplan and scan check, and the scan shift simulation on the placed netlist with its rejected broken chain.
`make signoff` runs `signoff run` whole and then the scan shift simulation on the routed netlist, the reset simulation, the clock-tree report and the floorplan check on the routed database (scripts/signoff.sh).
Each stage is redone when the content of its inputs changes.
`bash .ci/run` on a fresh clone of commit `8ae41a6` gave 11 passed, 0 failed in about 13 minutes.
