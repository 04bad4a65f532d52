Function checks and mutants
===========================

``signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants`` runs the twelve bench runs on the RTL, measures line and branch coverage, and draws 30 mutants over all modules and 20 more in control logic.

The first mutation run failed before drawing anything::

    ERROR mutants      0 of 1 items passed, 81 s
            error run: with no mutant on, run test=workload of lishui_acq_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL: 28 errors, first: workload fold 0: got 00606de98e63 (... magnitude 1758 ...),
            expected 00736a598e62 (... magnitude 13989 ...)

The bench passed on the RTL itself, and on the same RTL elaborated by Yosys down to gates, but not on the word-level netlist that the mutation check simulates.
We rebuilt that netlist one unit at a time beside the RTL of the others: only ``acq_regs`` reproduced the failure.
Its code and trim registers were written through variable part-selects (``code_written[32 * write_word[2:0] +: 32] = hwdata``), and Verilator read their word-level form back wrongly, so the core received a wrong configuration.
The registers now decode the word with constant indices (commit 3e6f4d6), the word-level netlist passes the bench, and so does the mutation baseline.

With that, lock, design, bench, coverage (at least 90% of lines and branches) and mutants passed, with six survivors, still above both bars:

======  ==========================================================  ===========================================
number  mutant                                                      answer
======  ==========================================================  ===========================================
8       a bit of the detector's product tree stuck at 1             not caught; needs a new case (below)
12      the FIFO read side's flush interlock stuck open             not caught; unreachable with legal resets
17      the clk_core controller's capture window bit stuck at 1     caught by ``backpressure`` (capture check)
22      the hclk test mux never passing clk_scan                    caught by ``reset_bus`` (AHB on clk_scan)
105     the FIFO write side's flush interlock stuck open            not caught; unreachable with legal resets
108     the gap acknowledge seen high early                         caught by ``gaps`` (gap right after a gap)
======  ==========================================================  ===========================================

Mutant 8 changes the combined sum of antenna 2's Q product by 256, which the 13-bit shift hides unless the sum lies just below a multiple of 8,192.
In the existing cases it moves 3 to 18 of the 1,016 magnitudes of a fold but never a peak or a CFAR decision, so it needs a generated case whose peak sits on such a boundary, about one fold in a hundred.
Mutants 12 and 105 only matter if one side of the FIFO leaves reset before it has seen the other side's pointer at zero, and with both fast resets at their minimum length and the two-stage synchronizers this never happens: a probe copy of the RTL computing the mutated flags beside the real ones never saw them differ in any of the twelve runs.
A rehearsal of CI drew one more survivor (10, a bit of the active configuration's first-path window inverted), which took the 30-mutant bar to 25 of 30; it did not appear in the later runs.

Not run here: gatesim, which needs the final netlist.

Boundary case and the CORE_RESET bit
------------------------------------

Mutant 8 sits on bit 8 of the digit-0 Booth row of antenna 2's ``-wQ * hQ`` term, on the sum output of the first 3:2 layer of the yI tree, so it adds 256 to the exact yI sum of every lag where that row bit is 0.
The generator now writes a one-fold case, ``boundary``, that redraws the noise of one multipath fold (first tap at lag 433) until the yI sum at the peak lies within 256 below a multiple of 8,192, the row bit is clear there, and the model with the fault added gives a different result.
It took 177 draws.
The bench runs it after ``wrap`` and ``levels``, and the run is renamed ``wrap_levels_boundary``.
A copy of the RTL with the stuck bit written in fails there::

    ERROR at 128232.300 ns: boundary fold 0: got 0311ea16c5b0 (sequence 6, strongest 0, detected 1, magnitude 7841,
    peak 433, first path 432), expected 0311ea36c5b0 (sequence 6, strongest 0, detected 1, magnitude 7843, ...)

and the sign-off run catches the mutant in the same run (``8,all,caught,test=wrap_levels_boundary``).

We checked mutants 12 and 105 against the RTL again and left them.
Both change what a flush flag takes in the cycles where its side of the FIFO is still in reset, where ``read_valid`` and ``write_ready`` are forced low, so they matter only if the flag differs when that reset ends.
When the read side leaves reset the write side is still in it, because each fast reset reaches the core side through two ``clk_core`` flops (1 to 2 ns) and the ADC side through two ``clk_adc`` flops (2.0 to 4.0 ns), so the read side always leaves first.
The read pointer therefore stays at zero until the write side leaves, and the write pointer has been zero at the core for some time when the read side leaves.
It clears at most 6.01 ns after the reset pin falls and reaches the core 2 ns later, well inside the minimum length of 9.01 ns.
A reset shorter than that minimum would reach them, so they stay as survivors under the legal resets.

``STATUS.CORE_RESET`` is now read over AHB.
Every STATUS read in every run must show the bit set when ``rst_core_n`` was low at its address and data phases and at the two ``hclk`` edges before them, and clear when the pin was high over the same four edges.
``reset_core`` then holds ``rst_core_n`` low for 40 ``hclk`` cycles and expects STATUS to read exactly 0xC (``CORE_RESET`` and ``CONFIG_BUSY``) and RESULT_COUNT 0, and it runs ten back-to-back STATUS reads across a reset of minimum length, of which at least one must see the bit (two do).
Two copies of the RTL show that the checks can fail, one with the bit tied to 0 and one that shows it only after six cycles of reset::

    ERROR at 81286.300 ns: STATUS reads 0x00000004 after rst_core_n was low for 42 hclk edges
    ERROR at 81512.300 ns: no STATUS read saw CORE_RESET across a minimum-length rst_core_n

The 16-bit counters still do not saturate in any run.
``RESULT_COUNT`` and ``DROP_COUNT`` need 65,535 finished folds, about 1.07 s of simulated time, or an hour at the bench's speed.
``ABORT_COUNT`` can be saturated with one-pair folds, each followed by the 24 cycles without a pair after which the interface guarantees that the next pair is taken.
A trial at the end of ``gaps`` (65,537 aborts, 25 ``clk_adc`` cycles each) passed but simulated 3.28 ms in 10.2 s, against 1.30 ms and about 4.5 s for all twelve runs together, and it would repeat for every mutant that reaches the run and eight times in gate-level simulation.
We left it out.
The one branch that coverage misses, ``rtl/acq_detect.sv:621`` (else), is the saturation of ``RESULT_COUNT``.

=========================  ==============================  ==============================
figure                     before                          after
=========================  ==============================  ==============================
survivors                  8, 12, 105                      12, 105
mutants, all modules       28 of 30 (93.3%)                29 of 30 (96.7%)
mutants, control logic     19 of 20 (95%)                  19 of 20 (95%)
line coverage              100% (1,118 of 1,118)           100% (1,118 of 1,118)
branch coverage            99.77% (440 of 441)             99.77% (440 of 441)
simulated time, 12 runs    1,285 us                        1,302 us
=========================  ==============================  ==============================

Both rows come from ``signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants -j 4``.
That run took 4 min 58 s after the change and 5 min 9 s on the commit before it, both on a machine shared with other jobs at a load of about 5.
