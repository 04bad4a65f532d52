Design review
=============

The plan was given, with the requirements only, to reviewers who had no part in it.
They worked concrete cases through it and reported the faults they could show.
Each row below is one such fault, the fix now in the specification, and the test or run that covers it.
A later review of the plan added D1 and D2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An estimator that streams the whole response in every iteration needs 16 complex products a lag at 2 lags a cycle, which alone is 29,000 to 47,000 cells. At 1 lag a cycle one iteration takes 1,016 cycles plus pipeline and CORDIC, over the 1,017 allowed.
     - high
     - The estimator builds the 4x4 antenna correlation matrix R from the rounded responses as they drain, and each iteration forms rho = R w (16 complex multiply-adds) and normalizes by CORDIC.
     - Model check of R w against the lag-by-lag inner products; RTL assertion in ``acq_cophase`` that each iteration ends within 1,017 cycles; cell count per unit in the first synthesis run.
   * - R2
     - A Q1.11 weight cannot hold +1.0: the strongest antenna's first weight (1.0, 0) is code 2048, which wraps to -2048 and puts it in antiphase. Any weight within 1.27 degrees of an axis wraps the same way.
     - medium
     - Weights lie on a circle of radius 2047 and are clamped to plus or minus 2047. The first reference is (2047, 0).
     - Model check of weights at 0, 90, 180 and 270 degrees and of a dominant antenna; bench run ``phases_dominant`` (weights and results against the model).
   * - R3
     - Lag-order read-modify-write at the end of a pass stalls the correlator at small C: at C = 12, 48 port cycles per RAM make each pass wait 37 cycles, and a fold needs 17,960 cycles against 16,282.
     - medium
     - Each column keeps its rounded result in a result register while the next pass runs, and the registers drain by read-modify-write in 4C port cycles within the 127 + C cycles of a pass.
     - Bench run ``workload`` (14,064 fold cycles against 16,282); RTL assertion in ``acq_corr_seq`` that no drain is pending when a pass ends.
   * - R4
     - The 350 ps insertion budget fails with RVT or LVT clock cells: port buffer, controller, trunk, three tree levels, functional ICG and leaf buffer come to 509 ps in RVT and 394 ps in LVT at SS, and clk_scan from the far corner adds 150 to 240 ps in shift.
     - medium
     - A stage budget at SS in the specification, every clock-path cell SLVT and named, the capture gate merged into the glitch-free switch, clk_scan placed beside clk_core, and the target held per domain in every mode.
     - Insertion and skew report per domain, mode and corner on the routed database (``scripts/clock_report.sh``, in every ``make signoff``). Release 1.5 (run 32): at SS clk_core 277.4 to 330.4 ps, clk_adc 165.8 to 199.6 ps, hclk 169.0 to 196.0 ps, clk_scan_core in shift 277.3 to 330.3 ps, all within 350 ps and 80 ps of skew.
   * - R5
     - A ripple accumulator cannot meet 1 GHz: at about 4 cells per adder bit, 24 bits take 1.16 to 2.4 ns at SS against about 630 ps available. The fold's 16-bit add after the RAM read has the same limit.
     - medium
     - 18-bit column accumulators and the fold's 16-bit add use fast adder structures, and CORR_COLUMNS is set from the first synthesis.
     - Placed timing at SS within 5% of the period (placement run 4: clk_core WNS -2.6 ps).
   * - R6
     - The extra columns of a phase's last pass overwrite another antenna's response: at C = 16 the last pass computes q = 112 to 127, and antenna 0's q = 127 lands in word 127, which is antenna 1's q = 0. The spilled lags also enter the correlation matrix.
     - high
     - The sequencer marks columns past q = 126 invalid in a phase's last pass. They write nothing and add nothing to the matrix.
     - Model check for every C from 12 to 24 that each lag of each antenna is written exactly once per fold; RTL assertion in ``acq_corr_seq`` that each antenna's writes stay inside its own 127 words; the workload's results against the model.
   * - R7
     - One side's reset breaks the configuration handshake: after ``hresetn`` alone the core never sees the defaults, a reset during a transfer loads a half-old, half-default code, and after ``rst_core_n`` alone the registers read enabled while the core is not.
     - high
     - Either side's reset clears both sides of every handshake. After ``rst_core_n`` the register side resends the whole configuration. After ``hresetn`` the core takes the defaults at its next fold boundary. A captured set matures for 4 core cycles before it can be taken, so a capture that raced a register reset is dropped.
     - Bench run ``reset_config``: each reset alone during a configuration transfer, checking which configuration the next fold used.
   * - R8
     - The first AHB transfer after ``hresetn`` is lost when the slave is held by a synchronized copy of the reset while ``hreadyout`` is high.
     - medium
     - The hclk flops take ``hresetn`` directly as a synchronous reset, timed as an input.
     - Bench run ``reset_bus``: a write in the first hclk cycle after ``hresetn`` rises, then read back.
   * - R9
     - A gap in ``adc_valid`` cannot be seen by the core when the FIFO carries only data: a one-cycle gap in symbol 8 slips symbols 9 to 16 by one chip and halves the peak, with no abort counted.
     - medium
     - The writer stops at a gap and raises a flag through a synchronizer. The core uses the words written before it, aborts and counts the fold and acknowledges, and the next pair starts a new fold.
     - Bench run ``gaps``: gaps of one and several cycles at several points of a fold, checking ``ABORT_COUNT`` and the next fold's result.
   * - R10
     - A one-bit capture select always pulses a fast domain when scan_en falls, so an hclk capture also clocks clk_core or clk_adc. Scanning the controllers' own flops would stop them passing clk_scan in shift.
     - medium
     - ``test_occ_sel[1:0]`` picks exactly one domain (00 hclk on clk_scan, 01 clk_core, 10 clk_adc), the clk_scan path to the hclk flops is gated off for 01 and 10, and the controller and clock-mux flops stay out of the chains.
     - Four-state capture simulation of each code through both controllers (``tests/occ``, OCC PASS); scan shift simulation through all 16 chains on the routed netlist (``tests/scan``, passed in run 32).
   * - R11
     - scan_en is held by case analysis in every mode, so its net to the SE pins is never timed, and nothing shows that it has fallen at the farthest SE pin before the launch pulse.
     - medium
     - In capture only ``test_mode`` is held. scan_en has its input delay on clk_scan, and its paths to SE and ICG pins are bounded by set_max_delay below the controllers' synchronizer latency.
     - Sign-off timing in capture mode (run 32: setup +53.3 ps at SS, hold +7.7 ps at FF, in capture); the controller simulation shows the synchronizer latency.
   * - R12
     - A one-sided fast reset reads stale FIFO words: with both pointers at 5, ``rst_adc_n`` alone clears the write pointer while the read pointer stays, and the reader pops 11 stale words into the running fold.
     - medium
     - Each FIFO side, and the fold, is reset by its own reset or the other fast reset synchronized into it, and holds until it has seen the other side's pointer at zero. Minimum lengths are stated in cycles of both clocks.
     - Bench run ``reset_fifo``: each fast reset alone at its minimum length with the FIFO part full, checking that no stale sample enters the next fold's result.
   * - D1
     - First-path search and CFAR were not defined across the wrap from lag 1015 to lag 0. With the peak at lag 3, a weaker path at lag 1011 and a 32-lag window, a linear search reports lag 3, 8 ns late, and lag 3 lacks its leading CFAR cells.
     - medium
     - All lag arithmetic of the detector is modulo 1,016. A second pass re-reads the lags from the window's first CFAR cell to the peak's last one.
     - Model check of the wrap case; bench run ``wrap_levels_boundary`` (peak at 3 with the path at 1011, and a peak at 1014).
   * - D2
     - A configuration taken at the fold boundary was applied to the fold already collected, since that boundary is also the bank swap, so a fold collected under code A was correlated with code B or with the defaults.
     - medium
     - Each fold's configuration is fixed when the fold starts and goes to processing with the bank. A disable taken at a boundary still lets the finished fold report.
     - Bench run ``config_change``: a new code written while a fold is collected, and ``hresetn`` in mid-fold.

Antenna enable change
---------------------

The antenna enable (Lishui-ACQ antenna enable change) changes the estimator's function and is made as the ECO that gives release 1.4, on the routed database of release 1.3, so its plan was reviewed the same way.
E1 to E5 are its findings.
The last column says what has been done and run on each so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new ``clk_core`` flop placed in the estimator band and put on the nearest leaf driver usually lands on a clock-gate copy, because most leaves there are copies of the estimator's gates. A free register on such a copy loads only while another unit's gate is open and misses its data. On the branch of the clock controller's own flops it runs on the clock ahead of the switch, and on a leaf already at 32 sinks it breaks the leaf's load and skew budget.
     - high
     - The ECO script picks each new flop's leaf by query from its RTL register's clock. A free register goes on a free leaf (BUFx6f fed by a drive point) of its own domain, and a gated one on a copy of its own clock gate, never on another unit's gate copy or the controller's flop branch. The leaf must have fewer than 32 sinks and lie within 40 um (half perimeter). The script stops if no leaf qualifies. The RTL adds exactly the 16 free flops of the plan (4 on ``hclk``, 12 on ``clk_core``).
     - Run 24e (Lishui-ACQ antenna enable ECO). The edit's log lists each new register with its leaf: ``bus_leaf_5`` and ``bus_leaf_7`` for ``hclk``, seven ``core_leaf`` buffers for ``clk_core``, none over 32 sinks, none a gate copy, macro leaf or controller branch. The clock report passed, and sign-off's clocks, slack and gate-level simulation (24 of 24, ``antenna_enable`` included) passed on the ECO netlist.
   * - E2
     - The routed ECO stage (``make eco``) reads the untouched routed database and records every net's pins after its own extraction, so it sees none of the edit. Run after an edit made elsewhere, it takes the edited pins as the starting state. A net that only gains loads, such as ``hwdata[4]`` to ``hwdata[7]`` for the new ``CTRL`` bits or the leaf clock net that a new flop joins, keeps its old wires and its extraction, so it is never routed to the new pin and is timed as if unchanged.
     - high
     - One ECO script in one session on the routed database follows the stage's sequence with the edit inside it. It extracts and records every signal net's pins and wire checksum, makes the edit, marks every net whose pins differ from the record as changed (a net that only gained loads included), destroys those nets' wires and estimates them again from placement, then repairs (E4) and writes the placed database and the changed-net list for the stage's routing step.
     - Run 24e. 790 changed nets (416 new; nets that only gained loads, such as clock leaves, included) lost their wires and were routed, none was left without wires, and every other net kept its wires through global routing. Detailed routing tore up 64 old nets at markers. Sign-off routing, LVS, parasitics and slack passed. A first trial with an incremental global routing in another session left the new nets without guides, which the routing step's check stopped.
   * - E3
     - A new flop stitched at a chain's end has its scan path to or from a scan port, and those scan-input paths carry no functional hold check, so nothing in the ECO's repair covers them. The chain description of release 1.3 also keeps the old lengths, and a chain that gains an odd number of flops changes parity, so whether ``scan_out`` gives the complement of the pattern changes with it.
     - medium
     - Each new flop is stitched between two adjacent flops of a chain of its own domain, near it (the ``hclk`` flops into chain 15, the ``clk_core`` flops into chains 0 to 13), never first or last. The chain description is written again from the ECO database with the new lengths and parities. The shift and capture hold repair (15 ps margin, specification section Repair margins) runs on the ECO's placed database before routing.
     - Run 24e. The 16 registers went into chains 4 to 7 and 15, each in front of a flop with a flop ahead of it, on the same leaf where one was free. Shift and capture hold were repaired in a session of each mode and corner before routing. Scan shift through all 16 chains of the routed netlist passed against the new description, the closing check gave shift hold +3.2 ps at FF, and sign-off slack passed in every mode.
   * - E4
     - Outside the change the signed-off block already sits inside the ECO's repair margins: hold is +5.7 ps at FF in release 1.3 against the 8 ps margin, and data slew reaches 260 ps against the 256 ps that slew repair aims at. A whole-block repair would insert hold buffers and resize drivers on paths far from the change, and each of them then needs routing that changes its neighbours' coupling.
     - medium
     - Repair is limited to the new cells and the fan-in and fan-out of the changed nets. Every other instance and net is marked dont-touch before hold and slew repair, which keep their margins inside that cone.
     - Run 24e. Repair ran with every cell and net outside the cone dont_touch (3,143 cells and 5,663 nets in the cone) and hold only at cone endpoints, and left 10 endpoints below the 8 ps margin outside the cone alone. It added 42 buffers and resized 4 of the new gates. Sign-off timing and electrical checks passed in func, shift and capture at SS, TT and FF. We did not check each inserted instance against the cone list by script.
   * - E5
     - With ``ANTENNA_ENABLE`` at 0000 there is no strongest antenna. ``strongest`` has no code for none, and the first weight set has no antenna to put (2047, 0) on. The released search loads antenna 0's energy unconditionally, so it would report antenna 0 and start the iterations from it.
     - medium
     - Acquisition runs on with 0000. Every weight is (0, 0) and ``WEIGHT0`` to ``WEIGHT3`` read 0, ``strongest`` reads 0, the result has peak and first path at lag 0, magnitude 0 and ``detected`` 0, and it is counted and numbered like any other. ``ENABLE`` alone stops collection. The RTL leaves the first weight set unmasked, so it has (2047, 0) on antenna 0, and the first iteration zeroes it (Lishui-ACQ antenna enable change, section Iterations). The rule is in the interface description, and its reasons in Lishui-ACQ antenna enable change, section No antenna enabled.
     - Passed: the model test of mask 0000, and fold 3 of bench run ``antenna_enable`` (result word, snapshot weights and ``RESULT_COUNT``) on the patched RTL. Not yet run: ``antenna_enable`` on the ECO netlist.

Run 27, one ``make signoff`` of commit ``ac6e761`` from a clean clone (run record "Antenna enable ECO runs", section Run 27), ran the same scripts on its own release 1.3 database with nothing done by hand.
For E1 and E3 its edit log lists the same leaves and chain positions as run 24e's. For E2 it routed 790 changed nets, and detailed routing tore up 68 old nets at markers. For E4 repair left 6 endpoints below the 8 ps margin outside the cone, and the closing check gave shift hold +4.0 ps at FF.
Its sign-off ended SIGNOFF PASS for the ECO, and scan shift through all 16 chains, the reset and capture simulations and the clock report passed on its database.

Review of the antenna enable specification
------------------------------------------

The written specification of the antenna enable (Lishui-ACQ antenna enable change) was reviewed before any of its RTL, by working concrete cases through it and recomputing its figures with the reference model's arithmetic.
A1 to A4 are its findings. Their fixes are in the change's specification and in the RTL, model and testbench of the ECO's patch, and the last column says what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The change is planned as an ECO on the routed database of release 1.3, so the released RTL and bench must stay as they are for ``make signoff`` to rebuild and sign off that level. Section Model and testbench changes the bench itself, with ``ID`` 0x41435102, ``CTRL`` reset 0xF0 and the merge of ``phases_dominant`` and ``wrap_levels_boundary`` into ``cases``. On the unchanged 1.3 RTL, ``reset_bus`` then reads ``ID`` as 0x41435101 and ``CTRL`` as 0 after ``hresetn``, and fails, and R2 and D1 above cite runs that no longer exist.
     - medium
     - The bench, model and case generator changes are in the ECO's patch, which make applies to a copy, and the ECO's own sign-off configuration names the patched bench with its twelve runs. The 1.3 level keeps its bench and its run names. The regenerated case files can serve both, because release 1.3 ignores ``CTRL`` bits 7:4 and its bench compares only bit 0. Lishui-ACQ antenna enable change now states this in section Model and testbench, and puts the case files in the patch too, so the released ones stay unchanged.
     - Passed: the patched bench's twelve runs, ``antenna_enable`` and ``cases`` included, on the patched RTL in sign-off's design and bench checks (11.3 s of the 40 s limit). Not yet run: one ``make signoff`` with both levels, with the 1.3 bench on the 1.3 RTL and netlists and the patched bench on the ECO netlist.
   * - A2
     - Synthesis keeps every configuration flop under its RTL name with its bit index in ``acq_config_t`` (``u_regs.config_pending[54]`` is a code bit), and both sign-off's RTL comparison and the ECO's patch pair registers by those names. The page does not say where the four mask bits go. Declared after ``detect``, they shift every bit of ``config_registers``, ``config_pending``, ``active`` and ``config_process`` up by four, so all 1,356 released flops of those registers pair with another bit's logic. Declared after ``enable``, they move ``enable`` from bit 338 to bit 342. In release 1.2 the search for unpaired registers already took that comparison past its time limit.
     - medium
     - Declare ``antenna_enable`` as the first field of ``acq_config_t``, ahead of ``enable``, so that it takes bits 342:339 and every released bit keeps its index, and extend ``CONFIG_DEFAULT`` the same way. Lishui-ACQ antenna enable change, section Implementation, now states this with the reason.
     - Done in the RTL: ``antenna_enable`` is the first field of ``acq_config_t`` at bits 342:339, and ``CONFIG_DEFAULT`` starts with 1111. Not yet run: the patched synthesis's register names compared with the 1.3 netlist (16 added, none removed or renamed); sign-off's RTL comparison of the ECO netlist with every register paired by name.
   * - A3
     - Two bench checks read ``CTRL`` after ``rst_core_n`` and expect 0x1 (the first read after the reset in ``reset_core``, and the first read after ``rst_core_n`` in a transfer in ``reset_all``). They are neither writes of 0x1 nor checks after ``hresetn``, so the stated edits leave them, and they fail once the runs write 0xF1. ``reset_core`` is missing from the list of touched runs. The second configuration of the ``config_change`` case (``config_b.hex``) also writes ``CTRL`` as 0x00000001 and is not named among the case files that change. Left so, fold 2 of ``config_change`` runs with mask 0000 and reports a zero result.
     - low
     - Every read of ``CTRL`` after ``rst_core_n`` expects the value last written (0xF1), ``reset_core`` joins the touched runs, and ``config_b.hex`` is generated again with the other case files. The random ``CTRL`` write in the history of ``reset_all`` may keep its random mask, because no result of that history is checked. Lishui-ACQ antenna enable change, section Model and testbench, now lists these changes.
     - Passed on the patched RTL: the patched bench's ``reset_core``, ``reset_all``, ``reset_config`` and ``config_change`` runs. A search of the case files finds ``CTRL`` as 0x000000F1 in every ``config.hex`` and in ``config_b.hex``, and only the ``antenna_enable`` case writes other masks. In the bench every fixed ``CTRL`` write is 0xF1, or 0 to disable, and only the random write in the history of ``reset_all`` has another mask. Its checks expect 0xF0 after ``hresetn`` and 0xF1 after ``rst_core_n``. Not yet run: these runs on the ECO netlist.
   * - A4
     - Section Iterations says that the estimator's length does not change with the mask. Its scale step runs one pass of about six cycles for each bit of ``S``, and ``S`` now follows the enabled antennas, so the estimate gets shorter. Fold 6 of the Cases table takes four passes fewer (``S`` of 9 against 13 with all four antennas), and fold 3 fourteen fewer (``S`` of 0 against 14).
     - low
     - State that only the scale step changes, by one pass for each bit that ``S`` falls. Since ``S`` over the enabled antennas never exceeds ``S`` over all four, the estimate is never longer than in release 1.3 and the processing schedule holds. Lishui-ACQ antenna enable change, section Iterations, now says this with the figures of folds 6 and 3.
     - Passed on the patched RTL: ``antenna_enable`` prints each fold's span and holds it to 16,282 cycles, and the spans were 13,559 to 14,042 cycles. The RTL assertion that each iteration ends within 1,017 cycles is unchanged and has no result of its own. Not yet run: the same on the ECO netlist.

Review of the release 1.5 plan
------------------------------

The plan of release 1.5 (the antenna enable in the RTL, spare cells, bands sized from the measured units and a repeatable build) was reviewed before the work began.
B1 to B5 are its findings, and the last column names the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Spare flops added as plain cells would have no clock leaf and no place on a chain. The clock-tree, stitching and floorplan scripts find registers by their clock and scan pins, so a spare flop with a tied clock would be left out of the tree, fail the floorplan check's scan verdict as a flop with SE off ``scan_en``, and leave a later change to rewire a clock on a frozen tree.
     - medium
     - Each spare flop is the flow's scan flop with its clock pin on the ungated clock net of its domain and SE on ``scan_en`` before the tree is built, and only D tied. The stitcher puts it on a chain of its domain and the tree gives it a leaf. Spare flops are fixed but not dont_touch, since the tree builder stops on a dont_touch flop (specification, section Spare cells).
     - Run 29: all 92 spare flops on the chains of their domains (16 chains, scan shift of the routed netlist passed), on 45 leaves of their domains' trees, 58 of them shared with design registers; the floorplan check's scan and chain verdicts passed on the placed and final databases. Sign-off's equivalence and RTL checks passed with them in. Run 32 (release 1.5): 15,237 scan flops on 16 chains on the final database, scan shift passed, equivalence and RTL passed.
   * - B2
     - The floorplan sized the core from the content. The mask logic alone (about 30 um2) would likely widen the core by one 0.432 um column, which moves every east and north pin and breaks the LEF abstract that chip integration planned around.
     - high
     - Die and core are fixed at release 1.3's figures, and the floorplan reports the utilization that follows. The floorplan check compares outline, pins and pin order with a table written from release 1.3's routed database by ``scripts/outline_table.tcl``.
     - CI step ``floorplan_check_rejects_wider_core`` (``make outline-fault``): the check fails a core one column wider on its outline and pins. Run 29's final database passed the outline, pin and pin order verdicts, and so did run 32's (release 1.5).
   * - B3
     - ``global_connect`` skips a dont_touch cell, and the project's own odb loops stop on one. Spares made dont_touch before their supplies are connected would keep floating supply pins, which only LVS would show.
     - medium
     - The spare script ties the inputs, runs ``global_connect`` and only then sets dont_touch. The floorplan check finds every spare supply pin on VDD or VSS.
     - The floorplan check's ``spare_cells`` verdict (every spare supply pin on VDD or VSS, gates and ties fixed and dont_touch) passed on run 29's placed and final databases, and sign-off's LVS and power grid passed; the same in run 32 (release 1.5).
   * - B4
     - Release 1.4 routed at 55.81% of the core, and the specification allows 56.3%. That leaves about 270 um2 for the mask logic and the spares together; a generous spare mix of a few percent of the cell area would push routed utilization over the limit.
     - medium
     - The specification derives the spare area from the margin (at most 240 um2 once the mask takes about 30 um2) and gives the spares 104.0 um2. The floorplan check bounds utilization at 56.3% on the final database.
     - Run 29 routed at 55.87% with the spares and the mask in, under 56.3% (floorplan check on the final database), and run 32 (release 1.5) at 55.87%.
   * - B5
     - The GDS stream-out writes time stamps into every library and structure, so two identical layouts differ in their bytes, and a rebuild cannot be compared with the release by checksum.
     - low
     - The released GDS is written again without time stamps and its sha256 is given in the release note. ``flow/gds_xor.drc`` compares the shapes of two streams, with a fault case of one added rectangle.
     - ``make gds`` writes ``final.gds`` without stamps and ``final.gds.sha256``; runs 29 and 29b, 31 and 31b, and 32 and 32b (release 1.5), each two clones of one commit, gave the same checksum and no XOR difference (run record "A build that every clone repeats"). ``make gds-xor-fault`` finds the one added rectangle, in ``make signoff``'s project checks.

Review of the release 1.6 plan
------------------------------

The plan of release 1.6 (``STATUS[4]`` ``RESULT_FULL`` and ``ID`` revision 3 as a metal-only change of release 1.5 from its spare cells) was reviewed before the work began, with the block as built and the sign-off command's help.
M1 to M5 are its findings, and the last column names the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The read decodes that the edit would join are not nets of the netlist. Synthesis keeps register names only, and release 1.4's ECO found no ``CTRL`` or ``ID`` decode. A bare ``haddr`` compare ORed into ``hrdata[0]`` would set it on idle cycles and during ``hresetn``, and a decode built from the AHB inputs would take more nets and clusters than planned.
     - high
     - The netlist is traced from the register pins first (``scripts/eco_trace.py``), and the gate map, the clusters and the bound on nets rerouted come from that list (Lishui-ACQ result-full ECO, sections Trace of release 1.5's netlist and Bounds on the change).
     - The trace found one net each for the capture enable, the arrival enable, the handshake reset, the read load and the ``ID`` decode, and no net for the ``STATUS`` decode, which the edit builds from three nets (Lishui-ACQ result-full ECO, section Trace of release 1.5's netlist). Run 33 on run 32's database: 17 spares, 32 nets from the gate map and 8 old nets beside them, equivalence with the patched RTL's synthesis and the RTL comparison passed, and the frozen goals held (no cell added, removed, moved or resized).
   * - M2
     - Not only the GDS changes for the chip. The new gates sit on the paths from the AHB inputs to ``hrdata[0]`` and ``hrdata[4]``, so the timing models' arcs for those inputs change, chip LVS with release 1.5's netlist fails at every reconnected spare pin, and release 1.5's test patterns expect the two spare flops to capture their tied 0.
     - medium
     - The integration notes and the scan and clock control description require the new netlist, SPEF, timing models and test patterns. Only the result port's timing is held, by taking the flag from the detector's register.
     - Runs 33 and 35: the four timing models were written again and passed their comparison, and the AHB input arcs to ``hrdata`` moved by up to 50.8 ps at SS while the result port's did not. LVS passed on the change's netlist. The integration notes and the scan and clock control description name the new views and patterns.
   * - M3
     - The floorplan check fails every reconnected spare, since it marks an input off its tie, a connected output and a flop whose D is not on the tie as faults.
     - medium
     - The check reads the edit's table of used spares from ``USED_SPARES`` and holds each to its listed connections. Free spares keep the tie rules, and used and free add up to 872 by kind.
     - ``make check-used-spares`` (CI step ``floorplan_check_used_spares``) passes with a table and fails without it on every reconnected spare, with one net doctored on that row, and on bad rows. Runs 33 and 35: the floorplan check on the change's final database passed with its table of 17 used spares.
   * - M4
     - Every clone pair of release 1.5 was built at 7 threads, while the Makefile's default was 4. If the layout depended on the thread count, a default ``make signoff`` would miss release 1.5's checksum and the change would never start.
     - medium
     - The release's thread count, 7, is the default of ``make signoff`` and of the change, and ``make`` checks release 1.5's GDS against its released sha256 before the edit.
     - Runs 34b, 35 and 35b, fresh clones with no thread count given, rebuilt release 1.5 with run 32's netlist, DEF and GDS byte for byte and passed the check of the released sha256. Run 35's ``make signoff`` then signed off both releases, and runs 34b and 35b repeated release 1.6's GDS (``864f80b4...``).
   * - M5
     - The planned bench runs never reach the change's edge cases. Holding ready low until two results wait drops no third result, and the existing reset runs release ``res_ready`` around the reset, so none has two results waiting when a reset falls.
     - medium
     - The backpressure run, which drops a third result, reads ``STATUS`` and ``DROP_COUNT`` around the drop, and runs of ``rst_core_n`` alone and ``hresetn`` alone start with two results waiting and read ``STATUS`` in the first ``hclk`` cycle after the reset and after the next snapshot.
     - The patched bench passed all 12 runs (18 items) in sign-off's bench on run 33 and in CI's ``signoff_metal_bench``, and failed on release 1.5's RTL in backpressure, reset_core and reset_bus. Gate-level simulation of the change's netlist passed 24 of 24 in run 33.

Review of the release 1.7 plan
------------------------------

The plan of release 1.7 (release 1.6's function rebuilt from its RTL, with power and area recovered by clock gates, stopped clocks for idle units and macros, and a smaller outline) was reviewed before the work began, with the block as built, the RAM Liberty, the sign-off command's help and the locked testbench.
P1 to P7 are its findings. The last column names the check or run that must cover each, and says where that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A clock gate on a group with a synchronous reset drops the reset. The detector's ``sequence_number``, ``result_count``, ``last_result`` and ``result_seen`` reset synchronously and load on produce. Gated by produce alone, the gate stays shut through ``rst_core_n`` and they keep their start state. The RTL bench starts from zeros and passes, while gate-level simulation from random starts gives fold 0 a random sequence number.
     - serious
     - A group with a synchronous reset takes (load or reset) as its gate enable, as ``acq_cophase``'s output gate does.
     - ``tests/reset_x`` passed on the merged RTL (commit ``00ad14c``) before any layout. Sign-off's gate-level simulation passed 24 of 24 in runs 37 and 39, from three random starts and from all ones, on the synthesized and the final netlists.
   * - P2
     - The clock-tree script cannot take a gate behind a gate, and one more level breaks insertion. ``flow/clock_trunk.tcl`` clones only gates whose clock is the controller's output net, and its sink search skips gate pins, so a unit-level gate in front of ``u_corr``, ``u_cophase`` or ``u_detect`` leaves the registers of their 19 gates without leaf buffers and adds about 20 ps to branches that reach 330.4 ps of 350 ps. A macro grouped with registers under one gate repeats the 119 ps slew seen with 31 sinks.
     - serious
     - Every new gate sits on the controller's output net as a leaf driver, a unit's idle window is ANDed into the enables of its existing gates, and a macro gets a gate of its own. A gate behind a gate comes only after ``clone_gates`` handles it.
     - ``scripts/clock_report.sh`` on run 37's final database: ``clk_core`` 283.9 to 333.9 ps at SS, skew 50.0 ps, every mode and corner within 350 and 80 ps, with all ten SRAMs behind their own gates. Clock-pin slew at TT passed in run 39 (50.6 ps) and failed in run 37 (65.7 ps at one leaf buffer of 32 registers, not at a gate).
   * - P3
     - The estimator is not idle for thirteen symbols. ``acq_cophase`` is busy from ``fold_start`` to ``done`` and builds its matrix from every lag that the correlator drains, about 13,000 of 16,282 cycles. A stop window sized for three symbols would close its registers during the matrix build and every weight would be wrong.
     - medium
     - Idle windows come from the measured activity on the workload, not from the plan's premise.
     - The activity table in the run record of the power and area analysis, and the bench and gate-level runs on the locked bench.
   * - P4
     - Gate enable paths cannot be judged at placement. Placement times ideal clocks and the gate copies appear only in the clock-tree stage, where a gate's clock arrives about one leaf stage (some 40 ps) before the flops that drive its enable, so an enable path at +20 ps at placement misses by about 20 ps at SS after the tree.
     - medium
     - Each enable is registered one cycle ahead, as ``acq_corr``'s ``column_enable`` is, and enable paths are judged on the clock-tree database with propagated clocks.
     - Run 37's clock-tree stage: worst setup +54.6 ps at every corner with propagated clocks, the enable paths of every gate included. Sign-off's setup at SS: +47.7 ps (run 37) and +33.1 ps (run 39) in func, +57.9 and +43.9 ps in capture.
   * - P5
     - The clean run fails the record check. runs/signoff.csv holds release 1.6's 115.62 mW and 57,316 um2, and the goals move them by 10% and 4%, beyond the record check's 2%.
     - medium
     - A ``RECORD=1`` run of the final flow renews runs/signoff.csv, without the metal-only change's rows, and is committed before the clean run.
     - The record check in the clean ``make signoff``. Run 41's ``RECORD=1`` sign-off wrote runs/signoff.csv with release 1.7's figures, and the metal-only change's rows were removed with its configuration. Not yet run: a ``make signoff`` without ``RECORD`` that compares with that file.
   * - P6
     - The lock, the patch and the metal-only flow must change together, and older tags meet the new lock. A landing whose tb/ is release 1.5's fails the lock check, one that applies the patch but keeps the metal-only flow fails ``make metal-src`` on hunks already applied, and at tags v1.3 to v1.6 tb/ is an older bench, so their ``make signoff`` beside the new lock fails on lock.
     - medium
     - The patch, the retirement of the metal-only flow and its CI step land in one first commit. The README says that an older tag is rebuilt to its published sha256 and judged against its own release's bench and limits.
     - CI on that first landing, and the README's section Earlier releases.
   * - P7
     - A chip enable alone recovers no macro power. The kit's RAM Liberty charges about 1.3 pJ on every clock edge with no condition on ``ce_in``, about 27 mW for the ten macros at 1 GHz on top of the stated 58 mW, and the fold RAMs already drop their chip enable when idle.
     - minor
     - Stopped macro clocks, each macro on a gate of its own, are the measure, and chip-enable gating is not counted as a saving.
     - Power by class in the run record "Release 1.7 runs": the SRAMs' Liberty power fell from 29.42 mW (run 35) to 14.82 mW (runs 37 and 39) with their clocks stopped, and the chip enables are as before.

Review of the release 1.7 mends
-------------------------------

The two mends of release 1.7's RTL (``rst_core_n`` closing the result port at the pin, and the captured configuration waiting beside the pending one) were reviewed with the RTL, the constraints, the crossing list and the interface description, by working cases cycle by cycle and in a small simulation of ``acq_regs``.
No fault of the logic was found. R1 to R3 are findings about what the documents promised.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_core_n`` falls at a time unrelated to ``clk_core`` while a word waits. ``res_valid`` now follows the pin through a gate, so it falls anywhere in the ranging engine's cycle, inside the setup window of its register too, and without a transfer. Chip timing cannot time an unclocked arc.
     - medium
     - The integration notes (section Constraints) require the ranging engine's port logic to be reset by the same ``rst_core_n``, or to synchronize its view of ``res_valid`` falling, and ``rst_core_n`` asserted on a ``clk_core`` edge for timing that arc. The interface description says that ``res_valid`` falls without a transfer.
     - Documents only; no bench models the ranging engine's register.
   * - R2
     - ``rst_core_n`` falls 100 ps before edge E. The paths from the pin to ``res_valid`` and to the buffer are bounded by one period, so on E the receiver can still take a word, and the buffer can disagree with it. The synchronized reset clears the buffer, so no word is offered twice, but the sentence "on every edge at which ``rst_core_n`` is low" was too strong.
     - minor
     - The interface description gives the promise from the first edge one period after the fall, and from power-up on while the pin is low.
     - The bench's check of every edge in reset, which skips an edge at which the pin changes in the same time step.
   * - R3
     - A write completes on ``hclk`` edge W, and a fold boundary comes about 11 to 14 ns later. Whether it takes the older or the new set depends on the clock phases, and the interface description gave neither this window nor a free outcome.
     - minor
     - The interface description (section Configuration transfer) gives the window in port terms and leaves the outcome inside it free.
     - ``config_change``'s five late-capture trials, which accept either set at the boundary.
