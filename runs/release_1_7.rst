Release 1.7 runs
================

Release 1.7 rebuilds the block from its RTL with release 1.6's function and recovers power and area.
The measures and the reasons for them are in the run record "Power and area of release 1.6", section Measures.
This record gives the runs that judged them, in the order they ran.

Area mapping (runs 37a and 37b)
-------------------------------

Runs 37a and 37b synthesized and placed the RTL with the SRAM clock gates (commit ``e9e9e41``'s sources) in two build folders of one checkout, at 4 threads each, with the platform's speed script (37a) and its area script (37b, ``ABC_AREA=1``).
The floorplan was release 1.3's fixed outline in both, so only the mapping differs.

=============================  ===========  ===========
figure                         run 37a      run 37b
=============================  ===========  ===========
synthesized area, with macros  28,657 um2   28,263 um2
placed cell area               13,122 um2   12,818 um2
clk_core WNS at SS, placement  +55.6 ps     +102.6 ps
SLVT share after repair        7.3%         19.7%
=============================  ===========  ===========

The area script maps the arithmetic with fewer XNOR2x2 and OA22 cells and more XOR2x2, NOR2 and AO22, and placement's repair then swaps more cells to SLVT to keep the period.
The period held with more margin, so ``flow/config.mk`` takes the area script.
The SLVT share stays well below the specification's 32%.

Delay cell for hold
-------------------

Every delay cell of the kit is don't-use in our flow because of its xp drive, so hold repair used BUFx2, which gives about 13 ps at FF in 0.073 um2.
HB4xp67 gives about 34 ps in 0.102 um2, and repair takes the buffer with the most hold delay per area, so the flow now lets it in for hold repair alone (``repair_hold`` in flow/setup.tcl).
On the clock-tree stage of CI's placement of commit ``90d0b86``, repair put in 1,391 hold cells of 140 um2 (1,312 of them HB4xp67), where release 1.6's clock-tree stage (run 35) had put in 3,761 cells of 274 um2.
Hold after the stage was +5.06 ps against its 5 ps margin, and setup was met.
Most of these cells sit in front of the SRAMs' write data pins, which ask for 50 ps of hold.

Run 37
------

Run 37 is ``make route THREADS=8`` of commit ``0128a77`` from a fresh clone: the SRAM clock gates, the area script, the delay cell for hold and the outline sized from the content, but not yet the register-group gates.
It was then taken to GDS and signed off in the same clone with ``signoff run -j 8``.
It ended ``SIGNOFF FAIL lishui_acq (not signed off): 26 passed; failed: clocks, goals, record``.

- Power on the workload was 98.77 mW against release 1.6's 115.62 mW (run 35), within the goal of 104 mW. The ten SRAMs' Liberty power fell from 29.42 to 14.82 mW, and the rest from 28.20 to 25.95 mW.
- The die was 298.512 x 190.080 um (56,741 um2), over the goal of 55,000 um2. The goal's pending row stays.
- The power goal's pending row failed, because sign-off fails a row under which nothing fails, and it was removed.
- Clock-pin slew at TT reached 65.7 ps against 60 ps at ``u_regs.config_pending[17]``, on 18 of 15,263 pins, all behind the leaf buffer ``core_leaf_100`` (32 registers over 19.7 x 17.5 um). Release 1.6's worst was 52.5 ps.
- The record check failed on the figures that the release moves (power, cell area, wire length, excepted endpoints), as planned (review P5).
- Everything else passed: equivalence, the RTL comparison, crossings, bench and gate-level simulation (24 of 24, from random starts on the synthesized and final netlists), coverage, mutants, LVS, DRC, routing, the power grid, IR drop (0.90%), slack in every mode and corner, electrical and constraints.

Setup was +47.7 ps at SS in func and +57.9 ps in capture, and hold +2.5 ps at FF.
The clock-tree report on the final database gave ``clk_core`` 283.9 to 333.9 ps at SS (skew 50.0 ps), within the 350 ps budget, so the SRAM gates as leaf drivers cost no level.
On the clock-tree database the report had read 322.0 to 471.5 ps from placement estimates, as it read 322.1 to 461.2 ps on run 35's, so that stage's estimate is no guide to insertion.
After the tree the worst setup slack at every corner was +54.6 ps with propagated clocks, which includes the enable paths of every gate (review P4).

The routed cells were 13,329 um2 from 12,346 um2 synthesized, so routing added 8.0% where release 1.5 had added 9.35%.
With the old factor the outline was one size too large and the utilization was 55.63%, below the window of 55.7 to 56.3%, so the floorplan stage now uses 1.080.

Run 39
------

Run 39 is ``make signoff THREADS=7 RECORD=1`` of commit ``c7878b3`` from a fresh clone, with the locked limits and bench beside it and an empty HOME: the whole of release 1.7's RTL (SRAM gates and register-group gates) and flow, with the growth factor measured on run 37.
Synthesis gave 88,278 cells, and the floorplan stage sized the core at 295.488 x 183.600 um and the die at 299.808 x 187.920 um (56,340 um2).

The make stopped in ``make views``, at the comparison of the fast func timing model::

    output         hrdata[0]      hclk           4803.6     4810.5      6.9  FAIL
    COMPARE FAIL lishui_acq_func_fast: 1 of 15 beyond 5.0 ps or missing

The timing-driven placement had pulled the ``hrdata[0]`` port buffer (``output181``) 48 um from its pin at x = 133.4 um, toward the register file's inverter at x = 182.8 um, so the model's arc carried a long wire behind its output, as ``res_valid``'s did in run 30.
Placement now puts the port buffers back beside their pins after the timing-driven placement as well (commit ``38d91c5``); on run 40's placement ``hrdata[0]``, ``hrdata[1]`` and ``res_valid`` stand 2.6, 2.4 and 2.6 um from their pins.
The rest of run 39 was taken on by hand in its clone: ``make -k pictures image-routed chains`` and then ``THREADS=7 RECORD=1 bash scripts/signoff.sh``.
The clock-tree picture stopped there too, because no SRAM has a leaf buffer of its own any more, and was drawn again with the fixed script (commit ``7dbe435``).

Sign-off ended::

    FAIL  goals        3 of 5 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row lishui_acq:goals:power_mw: remove the row
            fail die_area_um2: 56340 (at most 55000) [open: ...]
    SIGNOFF FAIL lishui_acq (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power row had already been removed in main (commit ``9a8cd0b``) after run 37, so with main's pending list the only open item is the die goal, and the verdict would have been SIGNOFF OPEN.
Every other check passed: equivalence, the RTL comparison, crossings, bench, coverage, mutants (27 of 30 and 18 of 20), gate-level simulation (24 of 24), LVS, DRC, routing, the power grid, IR drop, slack, clocks (clock-pin slew 50.6 ps at TT), electrical and constraints.
The record check wrote the run's figures into runs/signoff.csv of the clone and compared nothing; that file is not committed, because run 39's flow is not the final one.

Before and after
----------------

Release 1.6 is run 35. Power is sign-off's, on the whole workload run at TT, with the stated 58 mW of the SRAMs included.
Per unit, power is the Liberty part and area every cell of the unit, from scripts/power_area.tcl and .py on each run's final database.

==================================  ========================  ========================  ========================
figure                              release 1.6 (run 35)      release 1.7, run 39       release 1.7, run 41
==================================  ========================  ========================  ========================
power                               115.62 mW                 96.19 mW                  95.91 mW
clock (tree and gates)              6.77 mW                   6.03 mW                   5.80 mW
sequential                          12.89 mW                  10.05 mW                  10.04 mW
combinational                       8.55 mW                   7.30 mW                   7.27 mW
SRAMs, Liberty                      29.42 mW                  14.82 mW                  14.80 mW
leakage                             1.45 mW                   1.55 mW                   1.55 mW
fold, Liberty with its SRAMs        29.03 mW                  16.39 mW                  16.39 mW
correlator                          9.72 mW                   9.35 mW                   9.26 mW
channel-response RAMs               5.77 mW                   1.83 mW                   1.83 mW
estimator                           4.51 mW                   3.15 mW                   3.13 mW
combiner and detector               1.09 mW                   0.93 mW                   0.92 mW
ingest, trim, registers             2.27 mW                   2.15 mW                   2.18 mW
clock tree                          5.03 mW                   4.21 mW                   4.02 mW
cells after synthesis               89,379                    88,278                    88,826
standard-cell area, routed          13,771 um2                13,332 um2                13,433 um2
hold muxes and hold buffers         708 um2                   345 um2                   347 um2
estimator area                      3,026 um2                 2,774 um2                 2,784 um2
correlator area                     4,102 um2                 3,953 um2                 3,926 um2
combiner and detector area          3,068 um2                 3,112 um2                 3,094 um2
die                                 57,316 um2                56,340 um2                56,583 um2
utilization, routed                 55.87%                    56.04%                    55.98%
setup at SS, func / capture         +43.3 / +53.2 ps          +33.1 / +43.9 ps          +71.9 / +75.1 ps
setup at SS, shift                  +447.3 ps                 +448.2 ps                 +410.4 ps
hold at FF                          +7.7 ps                   +4.2 ps                   +7.8 ps
IR drop, worst rail                 1.06%                     0.83%                     1.21%
clock-pin slew at TT                52.5 ps                   50.6 ps                   52.6 ps
==================================  ========================  ========================  ========================

The SRAMs' stopped clocks give 14.6 mW of the 19.4 mW, and the register-group gates most of the 2.8 mW of sequential power.
The die goal is missed: 56,340 um2 in run 39 and 56,583 um2 in run 41, against 55,000 um2.
A 55,000 um2 die at 56% holds about 11,640 um2 of synthesized cells (counted as the floorplan stage counts them) with the measured growth, and run 39 synthesized 12,301 um2, run 41 12,430 um2 with the staging register of the configuration set.
The three measures that were taken for area (gates in place of hold muxes, area mapping and the delay cell for hold) recovered 440 um2 of routed cells, where about 1,190 um2 were needed.
What remains is mostly flops (5,531 um2, which the release keeps) and the inverters that synthesis puts after them: every ASAP7 flop has only a QN output, and run 37's clock-tree database has 12,402 inverters from synthesis (543 um2), 7,708 of them straight after a flop.

Run 40
------

Run 40 continued run 39's synthesis, floorplan, scan and power grid (copied into a fresh clone of commit ``38d91c5``, whose flow up to the power grid is the same) from placement with the port buffers' fix, as ``make signoff THREADS=7 RECORD=1``.
Its build was lost with the machine before its result was read, so it gives no figures.

Run 41
------

Run 41 is the layout of two RTL mends, in a fresh clone with the locked limits beside it and an empty HOME.
``res_valid`` and the result buffer's copy of ``res_ready`` are now gated by ``rst_core_n`` at the pin, because the synchronized reset reached the buffer two or three edges late, and a result could transfer on the first edge after the pin fell.
A set captured from ``hclk`` now waits in ``config_captured`` and replaces the pending set only when it is offered, because the capture had overwritten the pending set four cycles ahead of the offer, so a fold boundary in those cycles took nothing and the older set was lost.
The testbench gained a check of the result port on every edge in reset, from power-up on, a reset falling against a waiting result in ``reset_core``, and five trials of a late capture in ``config_change``; they fail on the RTL before the mends (``reset_core``, ``reset_bus`` and ``reset_all`` from random power-up values, and four of the five trials) and pass after them.

The flow ran from synthesis on commit ``dcbc17c`` (``make`` of the GDS, views, pictures and chains, THREADS=7), and the sign-off on commit ``12cf5b2``, whose changes against ``dcbc17c`` are the testbench, the crossing list, the documents and the record file, none of them an input of a layout stage, so make rebuilt nothing before ``scripts/signoff.sh``.
The staging register adds 129 um2 of synthesized cells (12,430 um2), so the floorplan stage sized the core one step wider, 296.784 x 183.600 um, and the die at 301.104 x 187.920 um (56,583 um2).
The outline table was written again from this floorplan (commit ``0e69df1``); every pin keeps its edge, layer and order, and only the north pins move, by 0.768 um (AHB) and 0.576 um (core clock, reset and test).
The clone was moved to that commit while sign-off ran, before the project's floorplan check, which is the only reader of the table.
Global routing had no overflow, with setup at +31.3 ps and hold at +9.6 ps after repair, and detailed routing ended with no violation.
The four timing models passed their comparison, the largest difference 0.7 ps (``res_valid`` and ``hrdata[0]`` in capture at FF).
Before the layout, sign-off's crossing check on the scan and placed databases showed that an output port is not a crossing, so the entry for ``rst_core_n`` names the five buffer registers that the pin reaches (commit ``1c8e1c0``).

The sign-off (``RECORD=1``) ended::

    FAIL  electrical   16 of 19 items passed, 1317 s
            fail slew/func/SS: 3 pins over; worst g_corr[0].u_corr.drain_select[1]$_DFF_P_/SI 0.3553 ns (at most 0.32), _080246_/A 0.345 ns (at most 0.32)
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 56583 (at most 55000) [open: ...]
    SIGNOFF FAIL lishui_acq (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three pins are on one net: the QN output of the x1 scan flop ``g_corr[1].u_corr.g_column[0].u_column.g_part[1].low[0]`` at y = 176.3 um feeds an AND2 beside it and, as the next link of its chain, the SI pin of ``g_corr[0].u_corr.drain_select[1]`` at y = 60.2 um, 116 um away.
The chains are reordered by leaf after the clock tree, and the slew repair after global routing, with 20% of margin on its estimate, left that net alone.
Every other check passed, and so did every project check of scripts/signoff.sh but the sign-off itself: scan shift, reset and capture simulations, the clock-tree report, the floorplan check against the new outline table and the GDS shape check's fault case (``6 passed, 1 failed``).

The ECO stage (``make eco``, whole-block slew and hold repair on the extracted routed block) was run in the same clone from ``8_route.odb``::

    eco before: 3 slew and 0 capacitance violations
    eco: 9 new or resized cells, 9 moved by legalization, 0.51 um at most
    eco: 18 changed nets routed, 0 nets without wires, 2 untouched nets rerouted (...)
    eco after: hold fast worst 7.8 ps, 0 endpoints below zero
    eco after: 0 slew and 0 capacitance violations

Its extraction found the same 3 pins as sign-off, so the stage now sits in the default chain (``ROUTED`` defaults to ``8_eco``, commit ``99b8f3a``).
``make signoff THREADS=7 RECORD=1`` of ``99b8f3a`` in the same clone then ran the ECO's closing check (func, shift and capture at SS and FF, 0 endpoints below zero), rebuilt the fillers, GDS, views and pictures from the ECO database, and signed it off (row 41e)::

    PASS  electrical   19 of 19 items passed, 1518 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 56583 (at most 55000) [open: ...]
    SIGNOFF OPEN lishui_acq (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the die goal passed, among them equivalence (15,582 registers), the RTL comparison, crossings, bench, coverage, mutants (27 of 30 and 18 of 20), gate-level simulation (24 of 24), LVS, DRC, routing, the power grid, IR drop, slack and clocks.
The project checks of scripts/signoff.sh: scan shift through the 16 chains, the reset and capture simulations, the clock-tree report, the floorplan check against the outline table and the GDS shape check's fault case passed, and the script's line for the sign-off itself reads FAIL, since it counts only SIGNOFF PASS (``6 passed, 1 failed``).
The four timing models passed their comparison again, within 0.7 ps.
The record check wrote the run's figures into runs/signoff.csv, which is committed with this record, and compared nothing.
The GDS's sha256 is ``3dc5c925a82b4e70c9f946541e3e4998f498f84fb4d7f5acc2bf2179e14bee0a``.
runs/power_area_1_7.txt is scripts/power_area.tcl and .py on this database and sign-off's power report, with the commands of the run record "Power and area of release 1.6".

What was not run
----------------

No run of release 1.7 is one ``make signoff`` of one commit from a clean clone: run 41's flow, first sign-off and release sign-off ran on three commits of one clone, each step rebuilding what its inputs' content required.
No second clone of release 1.7 was built, so the repeat of its GDS is not shown.
No sign-off has yet compared its figures with the runs/signoff.csv that run 41 recorded (review P5).
The ECO stage's closing check ran on the flow's own extraction, not on sign-off's.
