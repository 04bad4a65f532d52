# Lishui-ACQ

Lishui-ACQ is the four-antenna preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It folds sixteen preamble symbols per antenna from the 998.4 MS/s ADC streams, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, and reports the first path of the combined channel response on a 48-bit valid/ready port, one result per 16.3 us fold.
It is built flat as `lishui_acq` in ASAP7 at 1.000 GHz, with ten SRAM macros, and signed off in three modes (func, shift, capture).

![routed block: signal wires on M2 to M7 over the cells, supply straps left out](runs/route.png)

The routed block (runs/route.png, supply straps left out): from west to east the ingest band, fold 0, the band of antennas 0 and 1, folds 1 and 2 back to back, the band of antennas 2 and 3, fold 3, the estimator band, the channel-response column and the output band. M6 (purple) carries the bands' traffic over the macro columns.

## Status

The block is **not signed off**.
It is built at full size from a clean checkout to GDS by `make signoff`: scan chains stitched by placement, clock trees, routing with no violations, fillers and GDS, then `signoff run signoff/lishui_acq.toml` in func, shift and capture and the project's own checks.
Every miss of the last such run is listed in signoff/pending with its figure.

Figures below come from run 17 of runs/README.rst, a `make signoff THREADS=8` of commit `fa8f98c`.
Its clone began at commit `8438916`, and make then re-ran routing and the finishing stages as the checkout moved to `fa8f98c`, whose changes touch only those stages (runs/signoff.rst).
That whole sign-off run ended SIGNOFF FAIL, on rtl (a pending row left after its registers passed), clocks, electrical and record (figures of the older run 15), with slack and sdc open.
runs/signoff.csv now holds run 17's figures.
Commit `1abc770`, after the run, rebuilds the estimator's products and was judged at placement only (run 18).

| target | specification | measured | source |
|---|---|---|---|
| detection rate: fold processing span | at most 16,282 cycles | 13,898 cycles | `bench_fold_cycles`, run 17 |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | -91.8 ps at SS in func and capture, 127 endpoints (TNS -3.61 ns); shift, TT and FF meet | sign-off, run 17 |
| hold at SS, TT and FF | no negative slack | -8.2 ps at FF on 18 endpoints and -2.5 ps at TT on 1, shift paths into u_corr_seq | sign-off, run 17 |
| skew within a domain | 80 ps | clk_core 122 ps, clk_adc 47 ps, hclk 41 ps (worst over modes and corners) | `scripts/clock_report.sh`, run 17 |
| insertion delay from the pin | 350 ps | clk_core 379 to 499 ps, clk_adc 332 to 375 ps, hclk 196 to 234 ps at SS | `scripts/clock_report.sh`, run 17 |
| SLVT share | at most 32% of cells | 11.7% | `scripts/clock_report.sh`, run 17 |
| static IR drop per rail | 3% | 1.04% (7.3 mV) | sign-off, run 17 |
| power on the workload | no limit (the plan expects about 110 mW) | 118 mW, 87 mW of it the macros' stated power | sign-off, run 17 |
| utilization | 56% | 59.48% routed | floorplan check, run 17 |
| outline | about 1.6:1, at least 172 um high | die 293.76 x 185.76 um (core 289.44 x 181.44 um), 1.60:1 | sign-off, run 17 |
| cell instances | about 52,000 planned, at most 104,000 | 87,382 after synthesis, 101,577 routed (taps and fill aside) | sign-off, run 17 |
| function against the reference model | every bench run passes | 12 of 12 runs on RTL, and on the synthesized and final netlists from four starts each; line coverage 100%, branch 99.8%; 29 of 30 and 19 of 20 mutants caught | sign-off, run 17 |
| scan shift through every chain | every chain shifts | 16 of 16 chains, lengths 879 to 891 and 587, on the routed netlist | `tests/scan/run.sh`, run 17 |
| four-state reset | no control output unknown after reset | passes | `tests/reset_x/run.sh`, run 17 |
| whole sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; rtl, clocks, electrical and record fail, slack and sdc open | sign-off, run 17 |

The cell count is 1.7 times the plan after synthesis and 2.0 times after routing.
The estimator and the detector hold most of the synthesis excess (about 26,000 cells each against 6,000 and 9,000 planned), because their 24 signed products take 1,500 to 2,000 cells each when mapped for 1 GHz at SS.
CORR_COLUMNS is therefore at its minimum of 12.
The clock-tree and routing stages add 8,650 hold buffers, most of them on the ADC inputs and on paths between branches of the clk_core tree (runs/cts.rst).

RTL freeze was declared at commit `65bbeaa`.
A later RTL change needs a reason from a report, a review or a failing test, and three have been made since:
the CORDIC turns use prefix adders (`8438916`, setup of sign-off run 16),
the detector registers only the live bits of its wraps and adds its bias in a sign row (`8438916`, the rtl check of run 16),
and the estimator's 16x8 products are rows with a prefix adder (`1abc770`, placement of run 17).
The measured areas and the outline that 56% would give are in runs/signoff.rst.

## Closed

- Scan: 16 chains stitched by placement in their own domains and reordered by clock-tree leaf, checked in CI by the floorplan check and by a shift simulation through every chain, which fails on a bypassed chain. No chain ends on a synchronizer's first stage, however the flops fall.
- Clock trees, routing, fillers and GDS with no router violation, rebuilt from a clean checkout by `make signoff`, and a whole sign-off run in every mode.
- In run 17, 22 checks pass: design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, parasitics, power, ir, drc, lvs, corners, constrained, exceptions and goals.
- The rtl check's registers: synthesis had tied five detector flops to one and kept binary copies of recoded state machines. The detector no longer registers those bits and synthesis keeps the state encoding (`-nofsm`), and all registers now prove equal.
- Flops that the tree builder hung on H-tree branch nets move to the nearest leaf (15 slow clock pins in run 16, 3 in run 17).
- The reset simulation, scan shift, clock-tree report and routed floorplan check all ran to a verdict in `make signoff`.

## Open

- Setup: -91.8 ps, worse than run 16's -52.4 ps. The CORDIC paths are fixed, but this placement left the estimator's products 77 ps short, and the fold write and estimator ring paths close behind. The products were rebuilt after the run (run 18: -67.7 ps at placement, the detector's carry-save total now worst). The adders that synthesis maps are ripple-like chains of MAJ cells on many of these paths.
- The clk_core tree: insertion up to 499 ps against 350 ps and skew 122 ps against 80 ps, from the long last level of the H-tree and delay buffers on the ungated branch (runs/cts.rst); port skew 51.3 ps against 50 ps at FF.
- Hold: -8.2 ps at FF on 18 shift paths, which detailed routing took below the flow's 10 ps margin. A 15 ps margin brought 5,583 endpoints into repair and was dropped, and an ECO stage that adds hold buffers needs an incremental route that works on this block (runs/eco.rst).
- Clock slew at 3 flops (66.6 ps against 60 ps at TT), and data slew at 18 pins of the fold read-data select nets (328 ps against 320 ps at FF).
- The limits give the scan ports no functional-mode budget, so `sdc` stays open on them (signoff/pending).
- Routed utilization 59.48% against the 56% target, from the hold buffers; the ADC inputs alone take about 1,900 of them, because clk_adc reaches its port registers about 330 ps after the pin.
- The record check failed in run 17 because runs/signoff.csv held run 15's figures; it holds run 17's now.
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
`bash .ci/run` on a fresh clone of commit `775e8b4` gave 11 passed, 0 failed in about 18 minutes.
