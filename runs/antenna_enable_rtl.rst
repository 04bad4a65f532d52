Antenna enable in the RTL
=========================

Release 1.5 takes the antenna enable into the RTL, model, testbench and cases, where release 1.4 had it as a patch and a change on the routed database of release 1.3.
The estimator now zeroes a disabled antenna's lags as ``lag`` is loaded, starts the search for the strongest antenna at the lowest enabled one, and clears a disabled antenna's weight as ``current`` is loaded (Lishui-ACQ antenna enable change, section Implementation).
This record gives the checks of that RTL up to synthesis and the closing check of the routed ECO stage, which stays as a general stage.
Nothing was placed or routed from the new RTL.

Function
--------

``signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants -j 4`` passed every group (``build/ci_function2``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 405 s
   figures: bench_fold_cycles=14064

The design group counts 12 bench runs out of 12 allowed, ``antenna_enable`` among them.
Coverage is 1,211 of 1,211 lines and 470 of 471 branches (not ``rtl/acq_detect.sv`` line 774, the else branch).
The mutants caught 28 of 30, and 19 of 20 control mutants, with the survivors of earlier runs in the FIFO flush and the fold adder (Function checks and mutants, section The fold adder's survivor).
No random mutant fell in the mask logic, so three faults were made in it by hand, each run against the ``antenna_enable`` run on its own:

==============================================  ============================================================
fault in ``acq_cophase``                        ``antenna_enable`` run
==============================================  ============================================================
search starts at antenna 0 whatever the mask    BENCH FAIL, 1 error: fold 7 gives strongest 0, not 1
lags of disabled antennas not zeroed            BENCH FAIL, 8 errors: fold 1 gives strongest 1, not 3
weights of disabled antennas not cleared        BENCH FAIL, 20 errors: fold 0 gives magnitude 4,936, not 6,797
==============================================  ============================================================

``python3 model/test_model.py`` passed 23 of 23, ``model/gen_cases.py`` writes the committed cases again byte for byte, and ``bash tests/verdict/run.sh`` passed its seven cases.
The first sign-off run of the groups above printed the same five PASS lines but exited with status 2, while the ECO's files were being removed from the checkout under it.
The second run, on an unchanging checkout, exited 0.

Synthesis
---------

``make synth THREADS=4`` gives 15,157 flip-flops with the same register names as the synthesis of release 1.4's patched RTL, which is release 1.3's 15,141 and the 16 mask bits (``u_regs.config_registers``, ``u_regs.config_pending``, ``u_fold_ctrl.active`` and ``u_fold_ctrl.config_process``, bits 342:339).
``scripts/register_names.py`` finds no flop without an RTL register of the same name.

==============================  ===========  ===========  ===========
synthesis                       release 1.3  release 1.4  release 1.5
==============================  ===========  ===========  ===========
cells                           89,705       89,443       89,394
area (um2)                      28,681.7     28,665.9     28,669.0
flip-flops                      15,141       15,157       15,157
==============================  ===========  ===========  ===========

Releases 1.3 and 1.4 are run 27's syntheses of their RTL with the same settings.
The mask logic cannot be told apart from the spread of the mapping.
A hierarchical synthesis of release 1.3's RTL and of release 1.5's (``make unit-cells``) gives ``acq_cophase`` 25.0 um2 less with the mask than without it, ``acq_regs`` 6.9 um2 more and ``acq_fold_ctrl`` 3.1 um2 less, while modules that did not change move by up to 10 um2.
The 16 flops are 4.7 um2 (DFFHQNx1, 0.29 um2 each).

``make check-sdc`` stops in func on the inverters of the fold adders' kept prefix nets, as it does on release 1.3 and 1.4, and shift and capture end the same way when run on their own:

.. code-block:: text

   endpoints with no clocked path and no bound: _096408_/Y _096422_/Y _096428_/Y ...
   Error: check_sdc.tcl, 43 func: constraints leave faults

No constraint of any mode matches nothing (no STA-0350 to STA-0369 or STA-0470 to STA-0479 warning).

Closing check of the routed ECO stage
-------------------------------------

``flow/eco_check.tcl`` is the closing check of the antenna enable ECO made general for ``$(BUILD)/8_eco.odb``.
It was run with ``make eco-check`` and ``make eco-check-fault`` on a copy of run 27's ECO database, its extraction and its net list, since no routed database of release 1.5 exists yet.
It gives run 27's figures exactly, from func at SS (setup +47.7 ps, hold +27.2 ps) to capture at FF (setup +274.7 ps, hold +5.5 ps), with no slew or capacitance violation on the 790 changed nets.
With ``clk_core`` at 900 ps it fails as it must:

.. code-block:: text

   eco check func slow: setup worst -52.3 ps, 44 endpoints below zero

Cone repair of a routed change
------------------------------

The cone-limited repair of the antenna enable ECO is kept as a general stage (``make eco-repair EDIT=...``, ``flow/eco_repair.tcl`` and ``flow/eco_wires.tcl``).
It takes its seed cells from the edit's list of new and changed cells, where the antenna enable picked them by their name prefix, and its hold buffers are named ``eco_repair_*`` so that later sessions count them as well.
We tested it on run 27's antenna enable edit of release 1.3's routed block.
Run 27's ``8_eco_edit.odb`` could not be used as it stands, because the repair sessions of that run wrote their result over it (100,560 cells, one of them the func session's hold buffer).
The edit was therefore run again with the retired edit script (commit de65b98) on a copy of run 27's frozen ``8_route.odb``, and its log, net record and scan chain table came out identical to run 27's (100,518 cells).
The 358 cells that the edit named ``antenna_eco_*`` made the list, since the retired repair seeded its cone with exactly those.

Every session gave run 27's figures:

===================  ================  ===============================  ==========================
session              cone              repair                           worst hold after
===================  ================  ===============================  ==========================
func, three corners  3,143 cells       39 buffers on 4 nets, 2 hold     SS +20.9, TT +11.0,
                     5,663 nets        buffers, 1 after extraction      FF +2.4 ps
shift, SS            3,185 cells       none                             +20.37 ps
shift, FF            3,185 cells       3 endpoints found, none changed  +4.26 ps
capture, SS          3,185 cells       none                             +20.86 ps
capture, FF          3,185 cells       3 endpoints found, none changed  +4.26 ps
===================  ================  ===============================  ==========================

The func session found 747 changed nets and left 790, with 0 slew and 0 capacitance violations from 279 and 3 before, and setup unchanged at +42.7 ps (SS).
It left six endpoints outside the cone below the 8 ps margin alone, as run 27 did.
Apart from the new count of listed cells and the buffer names, the resizer and placement lines of each session's log are the same as run 27's.
The extraction of the untouched nets that the last session wrote is byte for byte run 27's.
``flow/eco_wires.tcl`` then took the wires off 374 of the 790 changed nets (416 are new), global-routed them with the same timing as run 27, and wrote a net list for routing that is run 27's line for line, apart from the name of the hold buffer's net.
A list that names a cell the edit did not make stops the func session:

.. code-block:: text

   eco repair func: 1 listed cells are not in the edited database (antenna_eco_no_such_cell)

Not run
-------

The flow after synthesis, equivalence, the gate-level bench and every layout check were not run on release 1.5.
``make eco`` itself was not run, and its repair (``flow/eco.tcl``) is the whole-block repair of the routed stage.
The cone repair was run by its sessions directly on the copied edit, not through ``make eco-repair``, whose rules were only checked with ``make -n``.
Its result was not routed.
The routing rule (``make`` of ``8_eco.odb`` on the placed database) was started, and the kernel's out-of-memory killer stopped the router (status 137) at 20% of its first pass with 15.7 GB resident, while two other routing jobs held 32 GB of the machine's 47 GB.
So neither the routed result nor its closing check can be compared with run 27's (hold +27.2 ps at SS and +5.5 ps at FF after routing, no slew or capacitance violation).
