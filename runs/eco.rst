ECO stage on the routed block
=============================

The ECO stage (``make eco``, ``8_eco.odb``) works on the routed block. It is not in the chain to the fillers yet, for the reason below.
flow/extract.tcl first extracts the routed block into ``8_route.spef`` in a session of its own, because extraction rewrites the routed wires.
flow/eco.tcl then times that extraction at SS, TT and FF, and repairs slew with ``repair_design`` and hold with ``repair_timing -hold`` inside an incremental global-routing session.
It legalizes only the new and resized cells, destroys the wires of every net whose pins changed, and stops if any other net has lost or changed its wires.
The changed nets are then routed again, with a second attempt after DRT-1231, and the stage stops on a router violation or an unrouted net.
Finally it writes ``8_eco.odb`` and times a new extraction of it.

Trial on run 20's routed block
------------------------------

The trial ran the two steps of ``make eco`` by hand with ``-threads 4`` on a copy of run 20's ``8_route.odb`` and its sequential libraries, with the stage's scripts before the fix of its report below.
Sign-off of run 20 had found two misses that the ECO should remove:

- hold at FF in func: -2.7, -1.9 and -0.7 ps on three fold macro inputs (``wd_in[127]`` and ``addr_in[3]`` of fold 2 bank B, ``wd_in[45]`` of fold 0 bank B)
- slew at SS: 30 pins over 320 ps, up to 358.8 ps, 14 of them SE pins (the cloned clock gates in ``g_corr[0].u_corr.u_window_gate`` and fold flops) and the rest on functional nets

The route stage had seen neither, since it timed on global-route estimates.

Extraction against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's own extraction agrees exactly with sign-off's on this database.
With each extraction read at all three corners, the lists of every pin's slew at SS, TT and FF came out identical line for line, and the three hold slacks were -2.70, -1.87 and -0.69 ps in both.
Both are OpenRCX with the platform's rules, and the routed database already carries the cut resistances (17.2 ohm on V1 to V3) that sign-off sets.
The stage's report of the routed block gives the same worst slacks as sign-off in func, within 0.7 ps::

    eco before: hold slow worst 15.5 ps, 0 endpoints below zero
    eco before: setup slow worst 23.0 ps, 0 endpoints below zero
    eco before: hold fast worst -2.7 ps, 3 endpoints below zero
    eco before: 30 slew and 0 capacitance violations

These lines come from a rerun of the report after its fix.
The trial itself printed the first path group's worst setup (+413.1 ps at SS) where no endpoint failed.

Slew margin
~~~~~~~~~~~

The resizer builds new nets on placement estimates, so the margin must cover the difference between that estimate and the routed extraction, not between two extractions.
We measured it on the same database:

=============================  ===============================
pins                           extracted slew over estimate
=============================  ===============================
the 30 pins over 320 ps        +11% to +48%, median +33%
4,774 pins over 200 ps         median +17%, 90th percentile +46%
=============================  ===============================

On placement estimates none of the 30 pins is over the limit.
We chose 20% (``repair_design -slew_margin 20``, a target of 256 ps), which covers the median pin and keeps the number of changed nets small.
A larger margin would bring in more nets that sign-off passes and give the router more to do.
Whether 20% is enough was not measured, since the run did not reach the final extraction.

Repair
~~~~~~

::

    [INFO RSZ-0034] Found 65 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 104 buffers in 64 nets.
    [INFO RSZ-0046] Found 33 endpoints with hold violations.
    eco: 228 nets changed (133 new), 0 removed
    eco: wires destroyed on 95 changed nets, already removed by the resizer on 0

Legalization moved 134 cells by 17.5 um at most.
The check that every other net kept its routed wires exactly passed, so no net lost wires to the global-routing session.

Hold repair took the worst hold slack from -2.695 ps to +5.153 ps, the 5 ps margin, in the stage's own timing.
Its table shows no buffer and prints no count, but it did insert buffers: 29 of the 133 new nets are not from ``repair_design``.
A separate session that ran the hold repair alone on the same database shows one of them on the worst path, whose slack at FF went from -2.70 to +9.43 ps::

    0.68    5.92   15.85  265.12 ^ hold15260/Y (BUFx2_ASAP7_75t_R)

The new nets are timed on placement estimates there, so the routed slack of these paths is not known.

Detailed routing
~~~~~~~~~~~~~~~~

The first attempt stopped in its first iteration on the scan-enable pin of a correlator flop::

    [ERROR DRT-1231] Pin g_corr\[1\].u_corr.g_column\[10\].u_column.result\[5\]$_DFF_P_/SE does not have access point

The stage destroyed that net's wires and started again.
Every attempt repeats pin access for the whole block and a first iteration over the whole die.
The second attempt ended its first iteration with 1,381 violations, about half of them shorts on M2 to M6::

    [INFO DRT-0199]   Number of violations = 1381.
    [INFO DRT-0267] cpu time = 00:46:55, elapsed time = 00:12:05, memory = 20194.02 (MB), peak = 20554.14 (MB)

The router had reached 1,138 violations 40% into its second iteration, 40 minutes after detailed routing began, when we stopped the run at that limit.
The full route of run 20 went from 26,740 violations after its first iteration to 132 after its last, in 1 hour 55 minutes on 8 threads.
Those 132 are the trunk's width markers (runs/signoff.rst), and they stay in any ECO of this database, so the stage's rule of no router violation cannot pass on it.

==========================================  ===============================
step (4 threads)                            wall time, peak memory
==========================================  ===============================
extraction (flow/extract.tcl)               34 s, 0.5 GB
timing, repair, legalization and checks     about 2.5 min
routing attempt 1 (until DRT-1231)          about 12 min
routing attempt 2 (stopped)                 about 26 min
whole eco session                           42 min 48 s, 21.3 GB
==========================================  ===============================

Before and after
~~~~~~~~~~~~~~~~

===========================  ==========================  ===========================
func, own extraction         run 20 routed               after the ECO
===========================  ==========================  ===========================
setup SS / TT / FF           +23.0 / +173.8 / +243.0 ps  not reached
hold SS / TT / FF            +15.5 / +9.9 / -2.7 ps      not reached
slew over the limit          30 pins at SS               not reached
nets changed                                             228 (133 new)
router violations            132                         1,138 when stopped
===========================  ==========================  ===========================

No ``8_eco.odb`` was written, so check_placement, the router's violation count on the result, the count of untouched nets that the router rerouted, the final extraction and sign-off were not run.
The shift and capture misses of run 20 (scan_in to u_regs, scan_en to the ADC port registers) are outside this stage, which times func only.

Open
~~~~

- Each routing attempt costs the whole block's pin access and first iteration, about 20 minutes on 4 threads. Writing the database before detailed routing would let a second attempt start there.
- The router's 1,381 violations after its first iteration, against 132 in the routed database, come with only 228 changed nets. Fewer changed nets should help, which argues against a larger slew margin.
- The stage stops on any router violation, so it cannot pass on a database that keeps run 20's 132 trunk markers. It should compare with the route stage's count, or the trunk rule must be fixed first.

Earlier trials
--------------

An ECO stage between detailed routing and the fillers was first added in commit e03f860 and taken out of the flow again in commit fa8f98c.
On the routed database of run 16 its timing gave exactly sign-off's figures (setup -52.39 ps, hold -4.18 ps).

A full repair with sizing, buffering and hold buffers could not build new wires from the global routes of a routed database::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cophase.u_cordic.step\[1\]$_SDFF_PN0_/QN'
      and net '_004030_' at grid (233985, 130245): found route to 1 pins, expected 2

Without an incremental global-routing session, every cell swap crashed in ``grt::GlobalRouter::addDirtyNet``.
With the session open and the resizer on placement estimates under the extraction, the repair ran, but detailed routing of the 357 changed nets ended in thousands of ``checkConnectivity break`` errors and a crash.
The stage was then cut down to Vt swaps, which keep each cell's layout.
In run 17 it swapped 319 cells, and sign-off failed on the wiring::

    FAIL  parasitics   fail SS: 640 of 103178 loaded nets have no or partial parasitics (unrouted or open?):
                       _000228_, _000303_, _002301_, _002601_, _002602_ and 635 more

The global-routing session removes the wires of every net that it marks as changed, which is each net on a swapped cell, so the stage now destroys the changed nets' wires itself and routes them again.
