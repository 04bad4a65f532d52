Lishui-ACQ interface
====================

This page gives what the block does at its ports and registers, fully enough to verify it from.
It describes the register interface of release 1.6, revision 3, which has the status bit ``STATUS[4]`` ``RESULT_FULL``, and the ports and data path of release 1.5 with the per-antenna enable mask of release 1.4 (Lishui-ACQ antenna enable change).
The arithmetic of a result is in the specification, from its section Correlator to its section Combiner and detector.

Ports
-----

=================  =====  ======  =========  ===================================================================
port               dir    width   clock      function
=================  =====  ======  =========  ===================================================================
``clk_adc``        in     1                  ADC clock, 499.2 MHz, forwarded with the data
``rst_adc_n``      in     1       async      ADC stream reset, active low
``adc_data``       in     96      clk_adc    two samples per antenna, antenna a in bits 24a+23:24a
``adc_valid``      in     1       clk_adc    the pair on ``adc_data`` is valid
``hclk``           in     1                  AHB clock, 200 MHz
``hresetn``        in     1       hclk       AHB reset, active low, released on an hclk edge
``hsel``           in     1       hclk       AHB-Lite slave select
``haddr``          in     12      hclk       byte address
``htrans``         in     2       hclk       transfer type
``hwrite``         in     1       hclk       write
``hsize``          in     3       hclk       transfer size
``hwdata``         in     32      hclk       write data
``hready``         in     1       hclk       previous transfer complete
``hrdata``         out    32      hclk       read data
``hreadyout``      out    1       hclk       transfer done
``hresp``          out    1       hclk       always OKAY (0)
``clk_core``       in     1                  core clock, 1.000 GHz
``rst_core_n``     in     1       async      core reset, active low
``clk_scan``       in     1                  scan clock, 100 MHz, held low outside scan
``test_mode``      in     1       static     1 in scan shift and capture
``scan_en``        in     1       clk_scan   scan shift enable
``test_occ_sel``   in     2       static     capture domain: 00 hclk, 01 clk_core, 10 clk_adc
``scan_in``        in     16      clk_scan   scan chain inputs
``scan_out``       out    16      clk_scan   scan chain outputs
``res_data``       out    48      clk_core   result word
``res_valid``      out    1       clk_core   a result is offered
``res_ready``      in     1       clk_core   the receiver takes it
=================  =====  ======  =========  ===================================================================

In functional mode ``test_mode``, ``scan_en`` and ``test_occ_sel`` are 0 and ``clk_scan`` is low.

ADC port
--------

Every pair with ``adc_valid`` high is taken, except while the ADC side is in reset or stopped at a gap (see below).
A gap is a cycle with ``adc_valid`` low after at least one pair has been taken since the ADC side's reset or the last gap.
A pair that finds the FIFO full is treated as a gap too, so it aborts the fold instead of being lost silently. This cannot happen while the core keeps up with the input rate.
At a gap the block stops taking pairs until the core has used every pair taken before the gap and aborted the fold in progress.
The block takes pairs again at most 24 ``clk_adc`` cycles after the gap began, and the next pair taken starts a new fold.
A source that leaves ``adc_valid`` low for 24 cycles after a gap therefore loses nothing.

Result port
-----------

``res_valid`` and ``res_data`` follow the usual valid and ready rule: a word transfers on a ``clk_core`` edge where both ``res_valid`` and ``res_ready`` are high, and while ``res_valid`` is high without ``res_ready``, ``res_data`` holds.
Up to two results wait in the block.
A third result that arrives while two wait is dropped and counted, and those that wait are kept.
If a result arrives in the same cycle as a transfer frees an entry, it is kept.
``STATUS[4]`` shows the software when both entries are full (see Result-full flag).

========  ====================  ========================================================
bits      field                 meaning
========  ====================  ========================================================
9:0       ``first_path_lag``    lag of the first path, 0 to 1015
19:10     ``peak_lag``          lag of the largest combined magnitude, 0 to 1015
35:20     ``peak_magnitude``    magnitude at the peak, saturated to 65,535
36        ``detected``          the peak passes CFAR and the peak threshold
38:37     ``strongest``         enabled antenna with the largest energy, 0 with none enabled
47:39     ``sequence_number``   count of finished folds since ``rst_core_n``, mod 512
========  ====================  ========================================================

The sequence number counts every fold whose processing ended, including results dropped at the port.
The first fold after ``rst_core_n`` has sequence number 0.

AHB-Lite registers
------------------

The slave follows AHB-Lite.
A transfer is taken on an ``hclk`` edge with ``hsel``, ``hready`` and ``htrans[1]`` high.
Only word accesses (``hsize`` = 2) write.
A narrower write completes and changes nothing, and a narrower read returns the whole word.
The low two address bits are ignored.
Unmapped addresses read 0 and ignore writes.
``hresp`` is always OKAY.
Reads complete without wait states.
A read whose address phase overlaps a write's data phase returns the written value, except ``CONFIG_BUSY``, which can still show its value from before the write.
A write to a configuration register while a configuration transfer is in flight is held with ``hreadyout`` low until the transfer ends, at most 8 ``hclk`` cycles.

=========  ==================  ====  ==========  =============================================================
address    name                type  reset       fields
=========  ==================  ====  ==========  =============================================================
0x000      ``ID``              RO    0x41435103  [31:8] block code, [7:0] revision
0x004      ``CTRL``            RW    0xF0        [0] ``ENABLE``, [7:4] ``ANTENNA_ENABLE``
0x008      ``STATUS``          RO    0           see below
0x00C      ``CFAR``            RW    0x00203022  [1:0] ``TRAIN``, [6:4] ``GUARD``, [15:8] ``SCALE``, [22:16] ``WINDOW``
0x010      ``THRESHOLD``       RW    0x40        [15:0] ``PEAK_THRESHOLD``
0x020      ``TRIM0``           RW    0           antenna 0: [5:0] I offset, [13:8] Q offset, signed
0x024      ``TRIM1``           RW    0           antenna 1, as ``TRIM0``
0x028      ``TRIM2``           RW    0           antenna 2, as ``TRIM0``
0x02C      ``TRIM3``           RW    0           antenna 3, as ``TRIM0``
0x040      ``CODE0``           RW    0           chips 0 to 15, chip 16i+k in bits 2k+1:2k
...        ...                 RW    0           ...
0x05C      ``CODE7``           RW    0           chips 112 to 126; bits 31:30 read 0
0x080      ``WEIGHT0``         RO    0           antenna 0 weight: [11:0] I, [27:16] Q, signed
0x084      ``WEIGHT1``         RO    0           antenna 1 weight
0x088      ``WEIGHT2``         RO    0           antenna 2 weight
0x08C      ``WEIGHT3``         RO    0           antenna 3 weight
0x090      ``RESULT_LO``       RO    0           bits 31:0 of the last result word produced, dropped or not
0x094      ``RESULT_HI``       RO    0           [15:0] bits 47:32 of the last result word produced, dropped or not, [31] a result has been seen
0x0A0      ``RESULT_COUNT``    RO    0           [15:0] results produced since ``rst_core_n``, dropped ones included, saturating
0x0A4      ``ABORT_COUNT``     RO    0           [15:0] folds aborted since ``rst_core_n``, saturating
0x0A8      ``DROP_COUNT``      RO    0           [15:0] results dropped at the port since ``rst_core_n``, saturating
=========  ==================  ====  ==========  =============================================================

A chip is coded 00 for 0, 01 for +1 and 11 for -1, and 10 counts as 0.
Fields not listed read 0 and ignore writes.

Bits 0, 1 and 4 of ``STATUS`` come from the core's status snapshot (see Configuration transfer), so they have the snapshot's age.
Bits 2 and 3 are formed on the ``hclk`` side and are current.

=====  ====================  ========  ==============================================================
bits   ``STATUS`` field      source    meaning
=====  ====================  ========  ==============================================================
0      ``ENABLED``           snapshot  the core's active configuration has acquisition enabled
1      ``BUSY``              snapshot  the core is processing a fold
2      ``CONFIG_BUSY``       hclk      a configuration transfer is in flight or waits to start
3      ``CORE_RESET``        hclk      the core is in reset as seen from ``hclk``
4      ``RESULT_FULL``       snapshot  both entries of the result buffer are full
=====  ====================  ========  ==============================================================

The CFAR defaults give ``T = 8`` training cells on each side, ``G = 2`` guard cells, a scale of 6.0 and a first-path window of 32 lags.

=====  ===================  =======  ============================================================
bits   ``CTRL`` field       reset    meaning
=====  ===================  =======  ============================================================
0      ``ENABLE``           0        acquisition enabled
7:4    ``ANTENNA_ENABLE``   1111     bit 4 + a set: antenna a takes part in the result
=====  ===================  =======  ============================================================

=====  ===============  ==========  ==================================
bits   ``ID`` field     value       meaning
=====  ===============  ==========  ==================================
31:8   block code       0x414351    the letters ``ACQ`` in ASCII
7:0    revision         0x03        revision of the register interface
=====  ===============  ==========  ==================================

The revision counts changes of the register interface, not releases.
Software reads it to learn which registers and fields the block has:

========  ==========  ========  ==================================================
release   ``ID``      revision  register interface
========  ==========  ========  ==================================================
1.3       0x41435101  1         no antenna mask
1.4       0x41435102  2         ``CTRL[7:4]`` ``ANTENNA_ENABLE``
1.5       0x41435102  2         as release 1.4
1.6       0x41435103  3         ``STATUS[4]`` ``RESULT_FULL``
========  ==========  ========  ==================================================

Releases 1.4 and 1.5 read the same ``ID`` and cannot be told apart by software, and software has no need to, because their function and registers are the same.
Release 1.5 is built from the RTL on new base layers, so it differs from release 1.4 in its netlist and layout only.
On revision 2 and earlier ``STATUS[4]`` is an unlisted field and reads 0.
Software that compares ``STATUS`` with a whole word instead of testing its bits must mask bit 4 on revision 3.
A block that reads revision 1 is release 1.3.
There ``CTRL`` resets to 0, its bits 7:4 read 0 and ignore writes, and every fold is processed with all four antennas enabled.

``CTRL`` is written as a whole word, so every write sets the mask along with ``ENABLE``.
Software written for revision 1 that enables acquisition with 0x00000001 therefore disables every antenna on revision 2.
It must write 0x000000F1 for all four antennas, or read ``CTRL`` and keep bits 7:4.

Antenna enable
--------------

Bit ``4 + a`` of ``CTRL`` enables antenna ``a``.
Masks are written antenna 3 first, so mask 1011 has antenna 2 disabled and goes with a ``CTRL`` value of 0x000000B1 for acquisition enabled.
A disabled antenna is still collected and correlated, but it is never reported as ``strongest``, its weight is (0, 0), and it adds nothing to the combined response.
The mask is part of the configuration set, so it is taken at a fold boundary like the code and the trims (see Configuration transfer), and every fold is processed with the mask that it was collected under.
Lishui-ACQ antenna enable change, section Timing, works through a mask written at each point of a fold.

``strongest`` in the result word (bits 6:5 of ``RESULT_HI``) is the enabled antenna with the largest energy, the lowest on ties, or 0 when no antenna is enabled.
``WEIGHT0`` to ``WEIGHT3`` hold the weights of the last finished estimate, and read 0 for an antenna that was disabled in the fold of that estimate.

With ``ANTENNA_ENABLE`` at 0000 and ``ENABLE`` at 1, acquisition goes on.
Every fold is still collected, processed and reported.
Each such result has ``detected`` 0, ``strongest`` 0, peak and first path at lag 0 and peak magnitude 0.
It is counted in ``RESULT_COUNT`` and has its sequence number, and ``WEIGHT0`` to ``WEIGHT3`` read 0 after it.
To stop results, software clears ``ENABLE``.
Lishui-ACQ antenna enable change, section No antenna enabled, gives the reasons for this rule.

Configuration transfer
----------------------

The configuration registers are ``CTRL``, ``CFAR``, ``THRESHOLD``, ``TRIM0`` to ``TRIM3`` and ``CODE0`` to ``CODE7``.
Each write to one of them marks the configuration changed.
While it is marked and no transfer is in flight, the register side sends the whole set to the core in the first hclk cycle in which no configuration write completes, by a request and acknowledge handshake, and clears the mark.
Writes during a transfer wait (see above), so the core always receives one consistent set.
The core holds the newest set as pending and takes it at the next fold boundary, or at once while no fold has collected a sample (acquisition disabled, or right after a gap or a reset of the sample stream).
A set that arrives while an older one is still pending replaces it.
A set that arrives in the cycle the core takes the pending one is taken at the next boundary.
In port terms, a set whose last write completes on ``hclk`` edge W is never taken at a fold boundary (the ``clk_core`` edge on which the next fold starts) earlier than about W + 11 ns, and is always taken at one from about W + 14 ns on, if no later write replaces it. Between the two, either the older set or the new one is taken, depending on the clock phases.

A status copy travels the other way the same way: the core sends a snapshot of its status, weights, counts and last result whenever the previous one has been acknowledged, and the ``RO`` registers show the latest snapshot that arrived.
A snapshot is at most about 20 ``hclk`` cycles old.
A snapshot taken on a ``clk_core`` edge holds the core's registers as they were just before that edge, and every field of it arrives on the ``hclk`` side on the same edge.

Result-full flag
----------------

``RESULT_FULL`` (``STATUS[4]``) is 1 when both entries of the two-entry result buffer were full as the core took the latest snapshot.
The next result that arrives will then be dropped, unless the ranging engine takes a word first or in the same cycle.
The flag is the detector's own register for the second entry.
It rises on the ``clk_core`` edge where a second result starts to wait, and falls on the edge where a word is transferred and no new result arrives.
It travels in the status snapshot like ``ENABLED`` and ``BUSY``, so a read shows it at the snapshot's age.

For example, when the ranging engine stops taking results, the next result waits at the port and the one after it, a fold later, sets ``RESULT_FULL``.
A fold later again the third result is dropped, and ``DROP_COUNT`` counts it.
At the full input rate results come about one fold (16.3 us) apart, so software that sees ``RESULT_FULL`` has less than that before a result is lost.

The drop is counted one cycle after it happens, to keep ``res_ready`` off the counter's carry chain.
Let the third result be dropped on ``clk_core`` edge D, with ``DROP_COUNT`` at n before it.
``RESULT_FULL`` was set at the latest on the edge before D, when the second result started to wait, and the counter steps on edge D + 1.
A snapshot therefore shows the flag first and the count two cycles after the drop:

===================================================  ===============  ==============
snapshot taken on ``clk_core`` edge                  ``RESULT_FULL``  ``DROP_COUNT``
===================================================  ===============  ==============
after the second result started to wait, up to D     1                n
D + 1                                                1                n
D + 2 or later, while both entries stay full         1                n + 1
D + 2 or later, after a transfer freed an entry      0                n + 1
===================================================  ===============  ==============

Snapshots are several ``hclk`` cycles apart, so at most one snapshot (the one taken on edge D + 1) shows a result already lost but not yet counted.
The count then shows in the next snapshot.
If the ranging engine takes a word on edge D + 1, no snapshot shows both the flag and the new count.
``STATUS`` and ``DROP_COUNT`` are read by two transfers, and a snapshot can arrive between them, so the two values can come from consecutive snapshots.
To find out whether a result was lost, software compares ``DROP_COUNT`` with its earlier value, and uses ``RESULT_FULL`` as the warning that a loss is near.

Resets
------

Each reset is asynchronous at its pin, except ``hresetn``, which AMBA deasserts on an ``hclk`` edge.
Every reset is synchronized into each domain it reaches and acts there as a synchronous reset.
Every clock must run during a reset.

==============  ==================================================  ======================================
reset           what it clears                                      minimum length
==============  ==================================================  ======================================
``rst_core_n``  the whole core: sample stream on both sides of      3 ``hclk`` plus 3 ``clk_core`` cycles
                the FIFO, the fold in progress, processing,         (18 ns)
                weights, counts, result buffer, and both sides of
                the configuration and status transfers
``rst_adc_n``   the sample stream on both sides of the FIFO and     3 ``clk_adc`` plus 3 ``clk_core``
                the fold in progress; processing of a finished      cycles (9.01 ns)
                fold goes on
``hresetn``     the registers, which return to their defaults,      3 ``hclk`` cycles (15 ns)
                and both sides of the configuration and status
                transfers
==============  ==================================================  ======================================

After ``rst_core_n`` alone, the register side sends the whole configuration again and acquisition resumes as configured, with a new fold.
After ``rst_adc_n`` alone, the fold in progress is dropped without being counted, and the next pair taken starts a new fold.
A fold that a gap is aborting when ``rst_adc_n`` falls may or may not be counted in ``ABORT_COUNT``.
After ``hresetn`` alone, the registers hold their defaults, which disable acquisition, and the core takes that set at its next fold boundary. ``hresetn`` also drops a set that the core holds as pending.
The fold finished at that boundary is still processed and reported.

No port takes a transfer while the logic behind it is in reset.
The AHB port takes a transfer in the first ``hclk`` cycle after ``hresetn`` rises.
``rst_core_n`` closes the result port at the pin: ``res_valid`` is low, and no word transfers, on every ``clk_core`` edge that comes at least one period after ``rst_core_n`` falls, and from power-up on while the pin is low, until the reset's synchronized copy releases the core.
``res_valid`` therefore falls without a transfer, at a time that has no relation to ``clk_core``, and on an edge less than one period after the fall a word can still transfer.
The result buffer is cleared by the reset either way, so no word is offered twice.
The ADC port takes no pair while the ADC side is in reset, and after the later of the two fast resets ends, each side of the FIFO waits until it has seen the other side's pointer at zero.
The ADC side takes pairs again at most 16 ``clk_adc`` cycles after the later fast reset ends.

Status after a reset
--------------------

``rst_core_n`` and ``hresetn`` both clear the ``hclk`` side of the status transfer.
Every field that comes from the snapshot (``STATUS`` bits 0, 1 and 4, ``WEIGHT0`` to ``WEIGHT3``, ``RESULT_LO``, ``RESULT_HI`` and the three counts) then reads 0 until the first snapshot after the reset arrives, at most about 20 ``hclk`` cycles after the reset ends.
``rst_adc_n`` leaves the result buffer and the status transfer as they are.

For ``hresetn``, the first ``hclk`` cycle after the reset is the cycle after the edge on which ``hresetn`` rises, and the AHB port takes a read there.
``rst_core_n`` reaches ``hclk`` through a synchronizer.
A read in the first hclk cycle in which ``CORE_RESET`` reads 0 returns ``STATUS`` as 0x00000004, like one in the first cycle after ``hresetn``.
Only ``CONFIG_BUSY`` is set, because the register side has marked the whole configuration to be sent again.

``RESULT_FULL`` reads as follows:

==============  ======================================  ===============  ========================================
reset           during the reset                        first read       from the first snapshot after the reset
                                                        after the reset
==============  ======================================  ===============  ========================================
``rst_core_n``  0 while ``CORE_RESET`` reads 1, except  0                0, because the reset emptied the result
                in the first such read                                   buffer, until two results produced
                                                                         after the reset wait
``hresetn``     no transfer is taken                    0                1 if two results still wait, because
                                                                         ``hresetn`` does not clear the result
                                                                         buffer
==============  ======================================  ===============  ========================================

The read that first shows ``CORE_RESET`` at 1 can still return every snapshot field of the last snapshot from before the reset, because the register side clears them on the same ``hclk`` edge.
From the next read on they are 0.

Test mode
---------

In scan shift (``test_mode`` and ``scan_en`` high) every scanned flop runs on ``clk_scan``.
In capture (``test_mode`` high, ``scan_en`` low) ``test_occ_sel`` picks the one domain that captures: 01 gives exactly two ``clk_core`` pulses, 10 exactly two ``clk_adc`` pulses, and 00 lets the ``hclk`` flops capture on ``clk_scan``.
The tester holds ``clk_scan`` low during a fast-domain capture.
