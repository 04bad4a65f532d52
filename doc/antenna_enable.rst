Lishui-ACQ antenna enable change
================================

The antenna enable lets software take any of the four antennas out of the co-phased result while the block goes on collecting and correlating all four.
``CTRL`` gains a four-bit mask, ``ANTENNA_ENABLE``, with one bit per antenna.
A disabled antenna is never chosen as the strongest antenna, its weight is (0, 0) in every estimator iteration and in the combiner, and the matrix scale ``S`` is taken from the enabled antennas alone.
Its ingest, trim, fold and correlation run as before and its channel response is still written, so enabling it again takes effect at a fold boundary without any restart.

The mask came in release 1.4 as a scripted change on the routed database of release 1.3.
From release 1.5 on it is part of the RTL, the model, the case generator and the testbench, and the block is built and signed off with it from a clean checkout.
Releases 1.3 and 1.4 are rebuilt from their own tags (v1.3 and v1.4).
The interface description and the specification describe the block with the mask and say where release 1.3 differs.
This page keeps the reasons for the mask, its cases and timing, and how it is verified.
The review of the change is in Design review, section Antenna enable change.

Registers
---------

Only ``ID`` and ``CTRL`` change.
Their rows in the register map of the interface description (section AHB-Lite registers) read:

=========  ==========  ====  ==========  ==================================================
address    name        type  reset       fields
=========  ==========  ====  ==========  ==================================================
0x000      ``ID``      RO    0x41435102  [31:8] block code, [7:0] revision
0x004      ``CTRL``    RW    0x000000F0  [0] ``ENABLE``, [7:4] ``ANTENNA_ENABLE``
=========  ==========  ====  ==========  ==================================================

=====  ===================  =======  ==================================================================
bits   ``CTRL`` field       reset    meaning
=====  ===================  =======  ==================================================================
0      ``ENABLE``           0        acquisition enabled
3:1                         0        read 0, writes ignored
7:4    ``ANTENNA_ENABLE``   1111     bit 4 + a set: antenna a takes part in the result
31:8                        0        read 0, writes ignored
=====  ===================  =======  ==================================================================

=====  ===============  ==========  ==================================================================
bits   ``ID`` field     value       meaning
=====  ===============  ==========  ==================================================================
31:8   block code       0x414351    the letters ``ACQ`` in ASCII
7:0    revision         0x02        revision of the register interface
=====  ===============  ==========  ==================================================================

Release 1.3 gave ``ID`` only as a fixed identification.
Read byte by byte, its value 0x41435101 is ``ACQ`` followed by 0x01, and we take that low byte as the revision of the register interface, which is 1 in release 1.3.
Releases 1.4 and 1.5 read revision 2, which is how software tells a block with the mask from one without it.
On a block with revision 1, bits 7:4 of ``CTRL`` read 0 and ignore writes, as every unlisted field does.

``CTRL`` is written as a whole word, so every write sets the mask along with ``ENABLE``.
Software written for release 1.3 that enables acquisition with 0x00000001 therefore disables every antenna from release 1.4 on (see No antenna enabled below).
It must write 0x000000F1 for all four antennas, or read ``CTRL`` and keep bits 7:4.
``hresetn`` returns ``CTRL`` to 0x000000F0, which is acquisition disabled with all four antennas enabled.

``CTRL`` is already a configuration register, so the mask travels to the core with the whole set (interface description, section Configuration transfer) and is taken at a fold boundary like the code and the trims.
Two other entries of the interface description change in meaning only:

* ``strongest`` in the result word (bits 38:37, also bits 6:5 of ``RESULT_HI``) is the enabled antenna with the largest energy, or 0 when no antenna is enabled.
* ``WEIGHT0`` to ``WEIGHT3`` read 0 for an antenna that was disabled in the fold of the last estimate.

The interface description also states the exception for a mask of 0000 (the reasons are under No antenna enabled below).
With ``ANTENNA_ENABLE`` at 0000 and ``ENABLE`` at 1, folds are still collected, processed and reported.
Each such result has ``detected`` 0, ``strongest`` 0, peak and first path at lag 0 and peak magnitude 0, it is counted in ``RESULT_COUNT`` and has its sequence number, and ``WEIGHT0`` to ``WEIGHT3`` read 0 after it.
To stop results, software clears ``ENABLE``.

Function
--------

This section is written in the notation of the specification, sections Estimator and Combiner and detector.
Let ``m_a`` be bit ``4 + a`` of ``CTRL`` in the configuration set that the fold was collected under (specification, section Configuration by fold).
Everything below applies to that one fold, and ``m_a = 1`` for every antenna gives exactly the arithmetic of release 1.3.

Matrix
~~~~~~

A disabled antenna's products are dropped before they enter the lag sums, so its row and column of ``R`` are exactly zero, its energy ``R[a][a]`` included::

    R[a][b] = sum over lags of conj(h_a) * h_b     if m_a = 1 and m_b = 1
    R[a][b] = 0                                    otherwise

The enabled entries are the 43-bit sums of release 1.3, bit for bit.
Setting ``h_a`` to zero at the estimator's lag input for a disabled antenna gives exactly this.

Strongest antenna and scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are taken over the enabled antennas::

    E = max over a with m_a = 1 of R[a][a]         (0 when no antenna is enabled)
    s = the lowest a with m_a = 1 and R[a][a] = E  (0 when no antenna is enabled)
    S = max(0, bitlen(E) - 15)

With no antenna enabled, ``s`` is 0 and ``strongest`` reports 0.
Since the disabled energies are already 0, ``S`` is the formula of release 1.3 applied to the masked matrix.
The choice of ``s`` is not, and it must be restricted to enabled antennas.
On a fold whose enabled energies are all 0 (a fold of zero samples), a disabled antenna 0 would tie at 0 and win on the lowest index.
With mask 1110 on such a fold, ``s`` is 1.

``S`` follows the enabled antennas because a strong disabled antenna would otherwise shift the enabled entries down and cost them precision.
For example, in fold 0 of the dominant case, antenna 1 carries the signal with about 25 times the energy of each other antenna.
With antenna 1 disabled, ``S`` falls from 13 to 9, so the entries of the other three keep 4 more bits.
By the Cauchy-Schwarz inequality ``E`` still bounds every enabled entry, and the rest are 0, so every stored component of ``R'`` still fits in signed 16 bits.

Iterations
~~~~~~~~~~

The first weight set starts from ``s``, as in release 1.3::

    w_s = (2047, 0), w_a = (0, 0) for a != s

Each of the three iterations then masks the new weights after ``unit``::

    rho_a = sum over b of R'[a][b] * w_b           (complex, exact)
    w_a   = unit(rho_a)                            if m_a = 1
    w_a   = (0, 0)                                 if m_a = 0

The mask has to come after ``unit``, because ``unit(0, 0)`` is (2047, 0), and a disabled antenna, whose ``rho`` is always 0, would otherwise get full weight.
An enabled antenna whose ``rho`` is 0 still gets (2047, 0), as in release 1.3.

The first set itself is not masked.
With mask 0000, ``s`` is 0, so that set has (2047, 0) on antenna 0 rather than all zeros.
``R'`` is then all zero, so every ``rho`` is 0, and the mask after ``unit`` zeroes every weight in the first iteration.
Every output (the weights, ``strongest`` and the result) is as the Cases table gives it.
Masking the first set as well would change no output, so we leave it as release 1.4 has it.

The estimator runs every row of every iteration whatever the mask.
Only its scale step changes length.
That step takes one pass of about six cycles for each bit of ``S``, and ``S`` now comes from the enabled antennas alone, so a mask can only shorten the estimate.
In the Cases table below, fold 6 takes four scale passes fewer than with all four antennas enabled (``S`` of 9 against 13), and fold 3 takes fourteen fewer (0 against 14).
Because ``S`` over the enabled antennas never exceeds ``S`` over all four, the estimate is never longer than in release 1.3 and the processing schedule still holds.

Combiner and detector
~~~~~~~~~~~~~~~~~~~~~

The combiner's formula is unchanged.
It uses the final weights, in which a disabled antenna has (0, 0), so that antenna's products are zero before the sum and before the single shift by 13.
The combined response is therefore the exact sum over the enabled antennas.
The detector and its settings are unchanged.

``WEIGHT0`` to ``WEIGHT3`` show the final ``w_a`` and ``strongest`` shows ``s``.

No antenna enabled
~~~~~~~~~~~~~~~~~~

With ``ANTENNA_ENABLE`` at 0000 and ``ENABLE`` at 1, acquisition runs on.
Every fold is collected, processed and reported, and its result is counted in ``RESULT_COUNT`` and carries a sequence number like any other.
Every weight is (0, 0), so ``WEIGHT0`` to ``WEIGHT3`` read 0, and ``strongest`` reads 0.
The combined response is 0 at every lag, so the peak is lag 0 (the first lag of the largest magnitude) with magnitude 0.
No lag passes CFAR, because ``0 > scale * 0`` is false, so ``detected`` is 0 for every CFAR and threshold setting and the first path is lag 0.
Software that wants no results clears ``ENABLE``.

We chose this over treating 0000 as acquisition disabled.
It is the general rule applied to four disabled antennas and needs no state of its own.
``ENABLE`` stays the only control of collection, so the fold controller, its configuration take and ``STATUS.ENABLED`` are not touched, and a mask change never starts or stops a fold or moves the fold alignment.
The receiver keeps getting one result per fold.
In release 1.3 no estimate gives a weight of 0, because ``unit`` never returns (0, 0), and the weights read 0 only before the first estimate after a reset.
So four ``WEIGHTn`` reading 0 while ``RESULT_COUNT`` is not 0 tell software that no antenna was enabled, which also shows up software that still writes ``CTRL`` as 0x00000001.

Cases
-----

The table gives the expected results of the case that the testbench runs (see Model and testbench below), fold by fold in one continuous stream.
Folds 0 to 5 all carry the same data, fold 0 of the periodic case, so only the mask changes between them.
Fold 6 is fold 0 of the dominant case and fold 7 is fold 1 of the levels case (every sample zero), each with its own case's configuration.
Masks are written as ``ANTENNA_ENABLE[3:0]``, antenna 3 first, so fold 0 has antenna 2 disabled and its ``CTRL`` value is 0x000000B1.
Weights are (I, Q) as ``WEIGHT0`` to ``WEIGHT3`` show them.
The figures come from the arithmetic of release 1.3's model (correlation, ``unit``, combiner and detector) with the rules above applied to the committed case data, and the model reproduces them exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 34 4 14 6 6

   * - fold
     - input and ``ANTENNA_ENABLE``
     - strongest
     - ``WEIGHT0`` to ``WEIGHT3``
     - S
     - peak, first path, magnitude
     - detected
     - ``RESULT_COUNT``
   * - 0
     - periodic, 1011: one antenna disabled
     - 0
     - (2047, -7) (557, -1970) (0, 0) (719, 1916)
     - 14
     - 347, 335, 6797
     - 1
     - 1
   * - 1
     - periodic, 1110: the strongest disabled
     - 3
     - (0, 0) (-1794, -985) (-623, 1950) (2047, 0)
     - 14
     - 347, 336, 5670
     - 1
     - 2
   * - 2
     - periodic, 0100: a single antenna enabled
     - 2
     - (0, 0) (0, 0) (2047, 0) (0, 0)
     - 14
     - 347, 336, 1860
     - 1
     - 3
   * - 3
     - periodic, 0000: no antenna enabled
     - 0
     - (0, 0) (0, 0) (0, 0) (0, 0)
     - 0
     - 0, 0, 0
     - 0
     - 4
   * - 4
     - periodic, 1111: all enabled, as release 1.3
     - 0
     - (2047, -13) (486, -1989) (-2039, 181) (766, 1898)
     - 14
     - 347, 336, 8698
     - 1
     - 5
   * - 5
     - periodic, 0001: only the strongest enabled
     - 0
     - (2047, 0) (0, 0) (0, 0) (0, 0)
     - 14
     - 347, 336, 2481
     - 1
     - 6
   * - 6
     - dominant, 1101: the dominant antenna disabled
     - 3
     - (-657, -1938) (0, 0) (1866, -841) (2047, -1)
     - 9
     - 500, 500, 415
     - 1
     - 7
   * - 7
     - levels fold 1, 1110: all energies 0
     - 1
     - (0, 0) (2047, 0) (2047, 0) (2047, 0)
     - 0
     - 0, 0, 0
     - 0
     - 8

With all four antennas enabled, fold 6 gives strongest 1 and ``S`` = 13, and fold 7 gives strongest 0 with (2047, 0) on every antenna.
Fold 4 equals the result of the periodic case.
``RESULT_COUNT`` counts every fold, fold 3 included, and the last column gives it once fold ``k``'s result is in the snapshot.
``ABORT_COUNT`` and ``DROP_COUNT`` stay 0 while the receiver is ready, because the mask neither aborts nor delays a fold.

Timing
------

The mask belongs to the configuration set, so it follows the specification, section Configuration by fold, with no rule of its own.
A ``CTRL`` write reaches the core as part of a pending set.
Once a read of ``STATUS`` that starts after the write has completed shows ``CONFIG_BUSY`` at 0, the core holds that set.
The pending set is taken at the next fold boundary, or at once while no fold has collected a sample.
The fold that starts there is the first one collected, and so the first one processed, with the new mask.
The fold that ends at that boundary, and every earlier one, is processed with the mask it was collected under, even though its estimate runs during the next fold.

A transfer takes at most 8 ``hclk`` cycles (40 ns), and a set that has not reached the core when the fold ends, or reaches it in the cycle where the core takes the pending one, waits for the following boundary.
The cases of a mask change are these:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - write of a new mask
     - first fold processed with it
     - folds before it
   * - in the middle of fold k, ``CONFIG_BUSY`` low before fold k ends
     - k + 1
     - fold k and every earlier fold keep their own mask, including fold k - 1, whose estimate may run while the write arrives
   * - in the last 40 ns or so of fold k
     - k + 1 or k + 2, and which one is free
     - as above
   * - while no fold has collected a sample (``ENABLE`` 0, or after a gap or a reset of the sample stream)
     - the next fold to start
     - folds already finished keep their own mask
   * - two writes within one fold
     - the last one that is pending at the boundary
     - an earlier pending set is replaced and never used

The testbench writes each mask well inside a fold to stay out of the window at the boundary.

The status snapshot shows the new mask only through its results.
``WEIGHT0`` to ``WEIGHT3`` hold the last finished estimate, so they change when the estimate of the first fold with the new mask ends, which is shortly before that fold's result leaves (the combining and CFAR passes, at most 1,220 cycles).
Until then a newly disabled antenna still shows its old weight and a newly enabled one still reads 0.
``RESULT_LO`` and ``RESULT_HI`` change when the result leaves, and the snapshot reaches the registers within about 20 ``hclk`` cycles.
So software reads the weights of fold ``k`` once ``RESULT_COUNT`` has counted it, and before the next estimate ends about 15 us later at the full input rate.
No register shows the mask in use, since ``CTRL`` reads back what was written.

Implementation
--------------

Four registers gain the four mask bits, all of them free (not behind a clock gate):

==================================  ==============  ===========  ==============================
register                            clock           scan chains  function
==================================  ==============  ===========  ==============================
``u_regs.config_registers``         ``hclk``        15           ``CTRL`` bits 7:4, reset 1111
``u_regs.config_pending``           ``clk_core``    0 to 13      set captured from ``hclk``
``u_fold_ctrl.active``              ``clk_core``    0 to 13      set of the fold in collection
``u_fold_ctrl.config_process``      ``clk_core``    0 to 13      set of the fold in processing
==================================  ==============  ===========  ==============================

That is 16 flops, 4 on ``hclk`` and 12 on ``clk_core``, the same 16 that release 1.4 added.
The estimator (``acq_cophase``) takes the mask from ``config_process`` and needs no flops of its own for it.
It applies the mask in three places:

=========================  =====================================================================
register                   with the mask
=========================  =====================================================================
``lag[a]``                 loads 0 for a disabled antenna, so the matrix is built from zeros
``best``                   starts the search at the lowest enabled antenna (0 when none is
                           enabled), and a greater energy takes over as before
``current[a]``             loads 0 for a disabled antenna in every iteration, in place of the
                           queued ``unit`` result
=========================  =====================================================================

A disabled antenna's energy is 0, so it never passes the strict comparison of the search.
The search therefore ends on an enabled antenna, or on the lowest enabled one when every enabled energy is 0, and ``best`` drives ``strongest`` and the first set directly.
Release 1.4 made the same function as gates on the outputs of ``lag``, ``next`` and ``best``, because its change could only add cells to a routed database.
The combiner and the detector do not change.

The mask is declared as ``antenna_enable``, the first field of ``acq_config_t``, ahead of ``enable``, and ``CONFIG_DEFAULT`` gains 1111 at its head in the same way.
The structure of release 1.3 is 339 bits wide with ``enable`` at bit 338, so the mask takes bits 342:339 and every other bit keeps its index.
This matters because synthesis keeps each configuration flop under its register name and bit index (``u_regs.config_pending[54]`` is a code bit), and the RTL comparison in sign-off pairs registers by those names.
Declared after ``detect``, the mask would move every bit of the four registers up by four, and the 1,356 configuration flops of release 1.3 would each take another bit's name.
Declared after ``enable``, it would move ``enable`` from bit 338 to bit 342 instead.

Model and testbench
-------------------

The reference model has the mask in its configuration, with 1111 as the default.
It writes ``CTRL`` as ``ENABLE`` plus the mask in bits 7:4 and reads both back from a write list.
Its estimate takes the mask and applies the rules of the Function section: ``h`` zeroed for disabled antennas before the matrix, ``s`` and ``S`` over the enabled antennas, the first set, and the weights masked after ``unit`` in each iteration.
With mask 0000 the model starts from a first set of all zeros instead of (2047, 0) on antenna 0, which gives the same first iteration and the same outputs.
Every case's ``config.hex`` and the second configuration of the ``config_change`` case (``config_b.hex``) write ``CTRL`` as 0x000000F1, so that all four antennas take part, and their ``expect.hex`` and ``info.txt`` are those of release 1.3.
Left at 0x00000001, ``config_b.hex`` would run fold 2 of ``config_change`` with mask 0000 and give a zero result.
The model's tests include these checks of the mask:

* With mask 1111 every committed case gives the results of release 1.3 (the case test).
* For every mask from 0001 to 1110 on random folds, a disabled antenna has (0, 0) after every iteration, ``s`` is enabled and the lowest on ties, ``S`` comes from the enabled energies, and the combined response equals the one computed from the enabled antennas alone.
* Mask 0000 gives zero weights, strongest 0, ``S`` = 0 and the result word of the No antenna enabled section.
* A fold of zero samples with mask 1110 gives strongest 1.
* The figures of the Cases table come out exactly.
* ``CTRL`` makes a register round trip with bits 7:4 set, and bits 3:1 and 31:8 read back as 0.

The case generator (``model/gen_cases.py``) writes the case ``antenna_enable`` with the eight folds of the Cases table.
Its ADC lines are the data of those folds, its ``config.hex`` sets the periodic case's configuration with mask 1011, and ``fold_writes.hex`` gives the new ``CTRL`` value for each of folds 1 to 5 and the whole configuration for folds 6 and 7, whose trims differ.
``info.txt`` gives each fold's strongest antenna, ``S`` and weights in the usual format, which the testbench reads for its weight checks.

The testbench expects ``ID`` 0x41435102, and its register image gives ``CTRL`` the reset value 0x000000F0 with bits 0 and 7:4 writable.
It enables acquisition with 0xF1, and every check of ``CTRL`` after ``hresetn`` expects 0xF0.
The two checks of ``CTRL`` after ``rst_core_n`` (the first read after the reset in ``reset_core``, and the first read after ``rst_core_n`` in a transfer in ``reset_all``) expect the value last written, 0xF1.
The random ``CTRL`` write in the history of ``reset_all`` keeps its random mask, because no result of that history is checked.

The run ``antenna_enable`` streams the case without a gap.
It writes each fold's mask at pair 200 of the fold before, which is a write in the middle of a fold and a mask change between two folds, and checks that ``CONFIG_BUSY`` has fallen at least 500 pairs before the boundary.
It checks every result word exactly, and after each result the snapshot's ``WEIGHT0`` to ``WEIGHT3``, ``RESULT_LO``, ``RESULT_HI`` and ``RESULT_COUNT``, then ``ABORT_COUNT`` and ``DROP_COUNT`` at 0 at the end.
Because every fold's mask differs from the one before, a mask taken one fold early or late gives a wrong result word.
Fold 4's mask is written as 0xFFFFFFFF, and ``CTRL`` must then read back 0x000000F1.
The run also holds each fold's span, from its last pair at the ADC port to its result, to 16,282 cycles.
The bench takes its case folder from a plusarg (``+cases=``, ``tests/cases/`` when it is absent).

The sign-off bench allows at most twelve runs.
The run ``cases`` therefore streams the five cases ``phases``, ``dominant``, ``wrap``, ``levels`` and ``boundary`` back to back, with a watchdog of 250 us of simulated time for the thirteen folds, and ``antenna_enable`` is the twelfth run of the default bench.
