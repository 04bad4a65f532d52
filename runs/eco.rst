ECO stage on the routed block
=============================

The ECO stage (``make eco``, ``8_eco.odb``) repairs hold and slew on the routed block.
It is not in the default chain, because run 22's routed block needs no ECO, and ``make gds ROUTED=8_eco`` builds the fillers, the final database and the GDS from its result.
flow/extract.tcl first extracts the routed block into ``8_route.spef`` in a session of its own, because extraction rewrites the routed wires.
flow/eco.tcl then times that extraction at SS, TT and FF, and repairs slew with ``repair_design`` (20% of margin) and hold with ``repair_timing -hold`` (8 ps) inside an incremental global-routing session.
It legalizes only the new and resized cells, with two sites of padding, and destroys the wires of every net whose pins changed.
The end of the global-routing session also strips the wires of a few nets that keep their pins. Those are routed again as changed nets and named in the log, and any other change to an old net's wires stops the stage.
It computes pin access once, keeps it in the database and writes ``8_eco_place.odb`` with a list of the changed nets and every other net's wire checksum (``8_eco_nets.txt``).
flow/eco_route.tcl routes the changed nets from there in a session of its own, steps the router in incremental passes that never rip up a net with wires, and stops when the router's count is back at the route stage's.
When a session stops on DRT-1231, or ends with markers against old nets, it lists the old nets to rip up in ``8_eco_extra_nets.txt`` and make starts it again from ``8_eco_place.odb``, six sessions at most.
It fails when the router ends above that count or a net has no wires.
It then extracts and times the result, which becomes ``8_eco.odb`` only if no hold, setup, slew or capacitance violation is left in func at any of the three corners. Otherwise the stage fails and the result stays in ``8_eco_routed.odb``.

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
Those 132 are the trunk's width markers (run record "Whole sign-off runs", section Run 20), and they stay in any ECO of this database, so the stage's rule of no router violation cannot pass on it.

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

Incremental routing on runs 20 and 21
-------------------------------------

These runs took the stage's two sessions by hand with ``-threads 4``, on copies of the routed databases and sequential libraries of run 20 and of run 21 (commit 7413d79), with the scripts of commit 99ba60a and the changes to flow/eco_route.tcl described below.
No upstream stage was run.

Why every attempt covered the whole die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``detailed_route`` computes pin access for all 485 cell patterns again (6 min 45 s on 4 threads), assigns tracks to all 865,532 guides, and then runs iterations 0 to 2, which the tool turns from rip-up-all into incremental mode because the database carries routing.
An incremental iteration visits every 7 by 7 gcell tile of the die and routes only the nets without wires, but it loads and checks everything in the tile, so the first iteration took 12 minutes for 228 nets.
A second ``detailed_route`` in the same session does all of that again and starts from the router's state in memory: the trial's retry began its first iteration at 327 violations, the count where the failed attempt stopped.
From the fourth iteration on, the tool works only on tiles with markers but rips up the nets at each marker, untouched ones included, and since the route stage's 132 trunk markers of run 20 never clear it would have run all 64 iterations around them.

The stage now computes pin access once in the repair session and keeps it in ``8_eco_place.odb``, and the routing session starts from that database with ``-no_pin_access``.
The router is stepped by hand (``detailed_route -single_step_dr`` and ``drt::step_dr``, the tool's own iteration arguments) in incremental passes only.
In that mode the tool refuses to rip up a net that has wires, so no untouched net can be rerouted, and the stage stops as soon as the count is back at the route stage's.
The route stage's count is the number of markers that it left in the database (category DRC), 132 on run 20 and 0 on run 21, and the stage fails above it.

DRT-1231 in the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass stopped on DRT-1231 in every configuration tried, a few minutes into the pass.
The tiles of 8 and 9 gcells were tried in the same session after the pass in tiles of 7 had stopped:

==========================================  =========================================================
run 20, 228 changed nets                    pin that stopped the first pass
==========================================  =========================================================
trial, no padding, tiles of 7               ``g_corr[1]...result[5]$_DFF_P_/SE``
padding, tiles of 7                         the same pin
padding, tiles of 8                         ``u_ingest.u_fifo.storage[541]$_DFFE_PP_/SI``
padding, tiles of 9                         ``u_ingest.u_fifo.storage[262]$_DFFE_PP_/SE``
==========================================  =========================================================

Each is a pin of an SDFHx1 flop whose M2 bar reaches 2 to 5 nm over a tile edge (SE of result[5] spans x = 46.867 to 47.885 um against an edge at 47.880 um), and two of the three nets had kept their wires.
The pins are not predictable from pin access: result[5]/SE had a preferred access point, and a check that the repair session made at first, over the 3,227 pins of changed nets and of cells within a micron of a moved cell, found none without one. The check was taken out again.
Geometry alone does not single them out either, since 158 pins of changed nets cross an edge of the 7-gcell tiles on run 20, and the route stage's own first iteration, on the same tiles and flops, did not stop.
Padding the moved cells by two sites did not move the failure off result[5]/SE, and a first pass at a negative offset stops the tool on an assertion (``initDR_mergeBoundaryPin``).

On run 21 the first pass stopped on ``g_corr[3].u_corr.g_column[11].u_column.result[27]$_DFF_P_/SE``, again an SDFHx1 SE pin, and it stopped on the same pin when the pass was repeated in the session (three times) and when ``detailed_route`` was issued again on the stored access points (three times).
The trial's own retry had gone through its first iteration after a second ``detailed_route`` that computed pin access again, but on run 21 a retry of that kind stopped on the same pin as well, and the run was stopped by hand during its third attempt.
The routing session therefore makes one first pass and stops on DRT-1231 with the pin's name, as it did on run 21 with commit 8c874a6::

    [ERROR DRT-1231] Pin g_corr\[3\].u_corr.g_column\[11\].u_column.result\[27\]$_DFF_P_/SE does not have access point
    eco: first routing pass stopped: DRT-1231

The marker check was seen to fail on run 20's placed database (``5_place.odb``), which carries no markers from a route stage::

    eco: the database has no markers from the route stage to compare with

Run 21
~~~~~~

Run 21's route stage ended with no router violation, so the stage must end with none on it.
The repair session ran through::

    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0038] Inserted 47 buffers in 27 nets.
    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 69 new or resized cells, 69 moved by legalization, 17.34 um at most
    eco: 118 nets changed (69 new), 0 removed

===========================  ==============================  ===========================
func, own extraction         run 21 routed                   after the ECO
===========================  ==============================  ===========================
setup SS / TT / FF           +54.6 / +195.7 / +267.5 ps      not reached
hold SS / TT / FF            +22.7 / +13.0 / -3.4 ps         not reached
slew or capacitance          61 slew, 0 capacitance          not reached
nets changed                                                 118 (69 new)
untouched nets rerouted                                      none written
router violations            0                               first pass stopped
===========================  ==============================  ===========================

The hold miss at FF is on 6 endpoints.

================================================  ===============================
step (4 threads)                                  wall time, peak memory
================================================  ===============================
extraction, run 21 (run 20)                       36 s (48 s), 0.5 GB
repair session with pin access, run 21 (run 20)   11 min 20 s (10 min 50 s), 6.1 GB
of which pin access                               6 min 43 s (6 min 45 s)
run 20, routing session to DRT-1231               7 min 37 s, 17.2 GB
run 20, first pass in tiles of 7, 8 and 9         17 min 16 s, 17.4 GB
run 21, three repeats of the first pass           10 min 47 s, 17.3 GB
run 21, three new ``detailed_route``              11 min 49 s, 17.1 GB
run 21, pin access again, stopped by hand         20 min, 17.2 GB
run 21, routing session of commit 8c874a6         5 min 10 s, 17.0 GB
================================================  ===============================

No ``8_eco.odb`` was written on either block, so the stepped passes after the first one, the comparison with the route stage's count, the count of untouched nets rerouted, the final extraction and sign-off were not run.
The incremental passes therefore have no measured convergence or run time yet.

Open
~~~~

- DRT-1231 in the incremental first pass is the remaining fault. The route stage's own first iteration passes the same flops, so the difference lies in how an incremental pass takes pins into a tile. Routing the changed nets in a scratch session in which every other net is special, with its shapes as special wires, would avoid the incremental mode altogether.
- The pin-access check, the tile sizes and the padding gave no way around it, and the padding remains in flow/eco.tcl without a measured benefit.

Retries past DRT-1231 on run 21
-------------------------------

This trial took the routing session alone, by hand with ``-threads 4``, on run 21's ``8_route.odb`` and the repair session's ``8_eco_place.odb`` and ``8_eco_nets.txt`` (118 changed nets, 69 of them new).
No upstream stage was run.

Cause and fix
~~~~~~~~~~~~~

The first pass stops on the SE pin of ``result[27]`` in column 11 of correlator 3, and every net on that flop had kept its wires::

    [ERROR DRT-1231] Pin g_corr\[3\].u_corr.g_column\[11\].u_column.result\[27\]$_DFF_P_/SE does not have access point
    eco: first routing pass stopped on DRT-1231 at g_corr\[3\].u_corr.g_column\[11\].u_column.result\[27\]$_DFF_P_/SE,
      5 nets added for the next attempt

We did not find out why the router wants an access point on a pin whose net it leaves alone.
Earlier retries repeated the pass on the same database and met the same pin every time.
The session now takes the failing cell from the message, appends every signal net on its pins to ``8_eco_extra_nets.txt`` and ends with status 2.
The Makefile then starts a new session from ``8_eco_place.odb``, which destroys those nets' wires as well and counts them as changed.
With the five nets of ``result[27]`` ripped up, the second attempt went through its first pass and ended its sixth with three M2 shorts, each between a new net of the repair and an old net::

    violation type: Short
        srcs: net:net14744 net:net7242
        bbox = (15.0070, 81.8460) - (15.0710, 81.8640) on Layer M2

These shorts cannot clear in that session, because an incremental pass never moves the old net.
A session that ends above the route stage's count now adds the old nets of every marker that touches a changed net to the list and ends with status 2 too.
The second attempt ran before that rule was written, and its three nets were added by hand in the form that the session writes.
The third attempt then ended with no violation::

    eco: 4 routing passes
    eco: router violations 0 against 0 after the route stage
    eco: 126 changed nets routed, 0 nets without wires, 1 untouched nets rerouted (_012135_),
      114 with the same shapes in another order

====================================================================  ============================================
net ripped up on purpose                                              cause
====================================================================  ============================================
``g_corr[3].u_corr.g_column[0].u_column.result_clock_clone_7``        CLK of ``result[27]`` (leaf clock, 25 pins)
``scan_enable_leaf_352_net``                                          SE of ``result[27]`` (25 pins)
``_009004_``                                                          QN of ``result[27]``
``g_corr[3].u_corr.g_column[11].u_column.g_part[1].high[3]``          D of ``result[27]``
``_009015_``                                                          SI of ``result[27]``
``net7242``, ``net9743``, ``net8105``                                 M2 short against a new net
====================================================================  ============================================

The untouched-net check compared opcode checksums, and the router writes every net back.
In the second attempt 114 untouched nets looked rerouted, the clock trunk (``bus_root_clock``, ``bus_level_*``) among them.
The check now compares such a net by its shapes with the placed database.
In the third attempt 114 of them have their old shapes in another order.
The one that differs, ``_012135_`` (``hold13217/A`` to two flops of ``u_corr_seq``), has wires in ``8_route.odb`` but none in ``8_eco_place.odb``, and ``8_eco_nets.txt`` lists it as unchanged with no wires.
The repair session takes its snapshot of the routed wires after the global-routing session has started, so its own check would not see a loss before that point.
The router routed it again as a net without wires.
Where it lost them is not known yet.

Before and after
~~~~~~~~~~~~~~~~

===========================  ==============================  ====================================
func, own extraction         run 21 routed                   after the ECO
===========================  ==============================  ====================================
setup SS / TT / FF           +54.6 / +195.7 / +267.5 ps      +54.7 / +195.7 / +267.5 ps
hold SS / TT / FF            +22.7 / +13.0 / -3.4 ps         +22.7 / +13.0 / -1.4 ps
hold endpoints below zero    6 at FF                         1 at FF
slew or capacitance          61 slew, 0 capacitance          0 slew, 0 capacitance
nets routed                                                  118 changed, 8 ripped up on purpose
untouched nets rerouted                                      1 (``_012135_``, see above)
router violations            0                               0
===========================  ==============================  ====================================

The six hold misses of the routed block, ``wd_in`` of ``g_chresp[0]`` at -3.39 ps and better, all pass now.
The ECO made a new one at ``wd_in[254]`` of the same macro, which went from +5.27 to -1.37 ps at FF.
Its path gained no cell and its two nets are not among the changed ones, but the inverter's load fell from 14.46 to 11.88 fF and the wire delay into the macro from 22.7 to 18.1 ps.
We take it that a rerouted neighbour took coupling capacitance with it, which the repair, timing the changed nets on placement estimates, could not foresee.
``check_placement`` passes on ``8_eco.odb``.

==========================================================  ===============================
step (4 threads)                                            wall time, peak memory
==========================================================  ===============================
attempt 1, to DRT-1231                                      5 min 43 s, 17.0 GB
attempt 2, six passes, three shorts left                    27 min 41 s, 17.7 GB
attempt 3, four passes, extraction and timing               31 min 42 s, 17.8 GB
first and second pass of attempt 3                          13 min 56 s and 13 min 51 s
rerun of the recipe's loop from an empty list               1 h 2 min 33 s, 17.7 GB
==========================================================  ===============================

The rerun used the committed script and started from an empty list.
Its three sessions stopped and ended exactly as above, on the same pin, with the same three shorts and the same figures after the ECO, in 5 min 34 s, 28 min 13 s and 28 min 47 s.
From its second session on, another 8-thread routing job shared the machine.

Not done
~~~~~~~~

- Hold at FF still misses by 1.37 ps on one endpoint, and the stage does not pass yet. A second hold repair on the routed result, with its own extraction, would see it.
- The route with every wire destroyed and the guides kept was not tried, since ripping up the named nets got through.
- ``make eco`` itself was not run, because make would have rebuilt the upstream stages in the trial's build folder. The recipe's loop was run by hand with the same commands.
- Sign-off, the antenna check, the fillers and the GDS of ``8_eco.odb`` were not run.

Hold margin and closing check on run 21
---------------------------------------

This trial ran the whole stage by hand with ``-threads 4`` on run 21's ``8_route.odb`` (commit 7413d79) and its sequential libraries, with the scripts of commit 7c98443: the extraction, the repair session and the recipe's loop of routing sessions.
The fillers, the final database and the GDS were then built from ``8_eco.odb`` with the commands of the finish and GDS recipes and ``ROUTED=8_eco`` (commit 169dff5), and sign-off ran its layout and timing checks on that result.
Run 21's own final database, DEF, netlist and GDS were kept aside in the build folder first.
No upstream stage was run.

Cause and fix
~~~~~~~~~~~~~

The last trial's miss was on a path that the ECO did not touch.
``wd_in[254]`` of ``g_chresp[0]``'s SRAM went from +5.27 to -1.37 ps at FF, while its two nets kept their wires and its inverter's load fell from 14.46 to 11.88 fF.
The repair times such a path on the routed extraction, which is exact, so the 5 ps margin was there only for the changed nets' placement estimates and could not cover a loss through the coupling of rerouted neighbours.
Routing took 6.6 ps from that path, so the repair now uses 8 ps, which covers it with 1.4 ps to spare.
At FF the routed block had 6 endpoints below zero, 22 below 5 ps, 54 below 8 ps, 175 below 10 ps and 593 below 12 ps, so 10 ps would have brought three times as many endpoints into repair for 2 ps more.

A margin can still be short where routing takes more elsewhere, so the routing session now treats its own timing of the new extraction as a closing check.
Any hold or setup endpoint below zero, or any slew or capacitance violation, at SS, TT or FF fails the stage, and the result is kept as ``8_eco_routed.odb``.
Only a clean result is renamed to ``8_eco.odb``.

We also found where ``_012135_`` lost its wires.
Two extra sessions on ``8_route.odb`` checked its checksum after every step of the repair session.
It kept its wires through ``read_db``, ``global_route -start_incremental``, the placement estimate, ``read_spef``, the timing report, ``repair_design`` and ``repair_timing -hold``, and lost them in ``global_route -end_incremental``.
In that probe, which did not destroy any wire itself, the nets without wires went from 69 after the repair to 119 after the end of the session, one more than the last trial's 118 changed nets.
The end of the incremental session therefore destroys the wires of every net that the resizer has marked, including one whose pins end up as they were.
The stage's old check ran before that command and could not see it.
It now runs after it, and a net that has lost its wires with its pins unchanged is counted as changed and named.
Why the resizer marked ``_012135_`` (``hold13217/A``, on a scan path between two ``u_corr_seq`` flops) was not traced.

Repair
~~~~~~

::

    eco before: hold fast worst -3.4 ps, 6 endpoints below zero
    eco before: 61 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0038] Inserted 47 buffers in 27 nets.
    [INFO RSZ-0046] Found 55 endpoints with hold violations.
        final |       0 |       5 |            0 |    +0.0% |   8.008 |   0.000 | g_fold[0]...u_macro/wd_in[44]
    eco: 100 new or resized cells, 100 moved by legalization, 17.34 um at most
    eco: 180 nets changed (100 new), 0 removed
    eco: 3 nets with the same pins lost their wires in global routing (_012135_ _012180_ _012259_)

The hold repair's table counts 5 buffers, but 53 of the 100 new cells come from it, against 21 at the 5 ps margin.

Routing
~~~~~~~

The loop took three sessions, as on the last trial.
The first stopped on DRT-1231 at the SE pin of ``g_corr[3].u_corr.g_column[11].u_column.result[27]``, and its five nets were ripped up.
The second ended its sixth pass with four M2 shorts between new and old nets, the three of the last trial (``net7242``, ``net9743``, ``net8105``) and ``_010517_`` against the changed ``_010457_``.
The third ended clean::

    eco: 4 routing passes
    eco: router violations 0 against 0 after the route stage
    eco: 192 changed nets routed, 0 nets without wires, 0 untouched nets rerouted (), 114 with the same shapes in another order
    eco after: hold fast worst 2.8 ps, 0 endpoints below zero
    eco after: 0 slew and 0 capacitance violations

No untouched net was rerouted.
The worst hold path after the ECO is not the last trial's.
``wd_in[251]`` of the same SRAM went from +11.91 to +2.80 ps at FF, because the slew repair put two buffers (``wire14729``, ``wire14728``) behind its inverter, which had driven 16.2 fF at a 96.7 ps slew.
The hold repair saw that path above 8 ps on placement estimates, so the routed wires took at least 5.2 ps from what it estimated.
``wd_in[254]`` got a hold buffer (``hold14787``) and ends at +8.64 ps.

Before and after
~~~~~~~~~~~~~~~~

===========================  ==============================  ====================================
func, own extraction         run 21 routed                   after the ECO
===========================  ==============================  ====================================
setup SS / TT / FF           +54.6 / +195.7 / +267.5 ps      +54.7 / +195.7 / +267.5 ps
hold SS / TT / FF            +22.7 / +13.0 / -3.4 ps         +24.4 / +15.2 / +2.8 ps
hold endpoints below zero    6 at FF                         none
slew or capacitance          61 slew, 0 capacitance          0 slew, 0 capacitance
nets routed                                                  192: 180 changed, 3 stripped by global
                                                             routing, 9 ripped up on purpose
untouched nets rerouted                                      none
router violations            0                               0
===========================  ==============================  ====================================

Sign-off
~~~~~~~~

Sign-off ran from the repository's root on the new ``final.odb`` and ``final.gds``::

    signoff run signoff/lishui_acq.toml -j 4 --only parasitics,routing,antenna,drc,lvs,slack,electrical,clocks,equiv,structure,placement

It ended::

    PASS  structure    7 of 7 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  electrical   19 of 19 items passed, 684 s
    PASS  parasitics   3 of 3 items passed, 688 s
    PASS  slack        54 of 54 items passed, 690 s
    PASS  clocks       33 of 33 items passed, 1521 s
    PASS  routing      5 of 5 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1959 s
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
            note: 74485 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL lishui_acq (not signed off): 10 passed; not applicable: antenna; not run: lock, design, ...

Sign-off's own extraction gives the stage's hold figures exactly (+24.4, +15.2 and +2.8 ps at SS, TT and FF in func), and the same worst hold of +2.8 ps in shift and capture.
The slack check notes that paths into the SRAMs are estimates, because their timing views are typical only.

=============================  ==============================  ====================================
sign-off                       run 21 (runs 21 and 21b)        after the ECO
=============================  ==============================  ====================================
setup at SS, func              +60.0 ps                        +60.3 ps
worst hold                     -3.4 ps at FF, 6 endpoints      +2.8 ps at FF
slack                          open (hold)                     pass
electrical                     open (53 slew pins at FF)       pass
parasitics, routing, clocks    pass                            pass
drc, lvs                       pass                            pass
cell area                      13,504 um2                      13,515 um2
wire length                    681,782 um                      681,720 um
=============================  ==============================  ====================================

==========================================================  ===============================
step (4 threads)                                            wall time, peak memory
==========================================================  ===============================
extraction                                                  43 s, 0.5 GB
repair session, with pin access (6 min 40 s)                10 min 50 s, 6.1 GB
routing session 1, to DRT-1231                              4 min 41 s, 17.0 GB
routing session 2, six passes, four shorts left             26 min 17 s, 17.7 GB
routing session 3, four passes, extraction and timing       29 min 38 s, 17.6 GB
fillers, final database, DEF and netlist                    29 s, 1.6 GB
GDS                                                         17 s, 1.2 GB
sign-off, 11 checks (``-j 4``)                               32 min 44 s, 11.9 GB
==========================================================  ===============================

Another 8-thread routing job ran on the machine from the second routing session on.

The closing check was also run once on a bad input, run 21's routed block before any ECO, to see it fail.
This session reads ``8_route.odb`` with ``8_route.spef`` at the three corners and makes the check's decision as flow/eco_route.tcl does::

    set database $::env(BUILD)/8_route.odb
    source flow/eco_timing.tcl
    foreach corner $corners {
      read_spef -corner $corner $build/8_route.spef
    }
    set violations [report_violations after $corners]
    if {$violations} {
      puts "eco: $violations violations after routing, 8_eco.odb not written"
      exit 1
    }

It ended with status 1 after 2 min 32 s (3.4 GB)::

    eco after: hold fast worst -3.4 ps, 6 endpoints below zero
    eco after: 61 slew and 0 capacitance violations
    eco: 67 violations after routing, 8_eco.odb not written

Use
~~~

``make eco`` builds ``8_eco.odb`` from ``8_route.odb``, and ``make gds ROUTED=8_eco`` (or ``make signoff ROUTED=8_eco``) builds the final database and the GDS from it.
The default ``ROUTED=8_route`` leaves the chain as it was.

Not done
~~~~~~~~

- ``make eco`` and ``make gds ROUTED=8_eco`` were not run as make targets, because make would have rebuilt the upstream stages in this build folder, whose stamps come from commit 7413d79. Their recipes' commands were run by hand.
- Sign-off ran only the eleven checks above. Lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, macros, grid, power, ir, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults and record were not run on the ECO result, so it is not signed off.
- The hand-off views, the scan chain description and the project's own checks (scan shift, reset and capture simulations, clock-tree report, routed floorplan check) were not rebuilt or run on it.
- The ECO has no sign-off configuration of its own with a ``[frozen]`` table yet.
- The cause inside the resizer that marks ``_012135_``, ``_012180_`` and ``_012259_`` was not traced.
- The stage times func only. Shift and capture hold passed in sign-off, but the stage does not check them.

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
