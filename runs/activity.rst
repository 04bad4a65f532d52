Unit activity over a fold
=========================

For the power work of release 1.7 we measured how much of each fold every unit actually works.
``tests/activity/run.sh`` builds the locked bench with Verilator, runs its workload case (``+test=workload``) and binds a monitor (``tests/activity/monitor.sv``) into the RTL with release 1.6's result-full change applied.
A fold runs from one ``fold_done`` pulse of ``u_fold_ctrl`` (the estimator's ``fold_start``) to the next, and cycle 0 is the cycle in which ``fold_done`` is high.
A unit counts as active in a cycle when any of its registers takes a new value at the clock edge that ends it, found by comparing every register of its always_ff blocks at the falling edge.
The workload gives six fold starts, and we quote folds 1 to 4 (16,282 or 16,283 core cycles each), because fold 0 follows reset and fold 5 has no next fold.
The four folds differ by a few cycles at most, so the mean is given alone where min and max agree within 0.5%.
With ``+activity_paths`` the monitor lists every register watcher with its unit, which we checked once.
The 12 columns of each correlator belong to it, and the eight reset and scan-enable synchronizers belong to no unit.
The full tables are in ``runs/activity.txt``.

The kit's RAM models drive an unknown word after a cycle without enable, and Verilator turns it into new random data on every such cycle.
We hold the last word instead, so that the counts show the design's own toggles.
With the kit's behaviour (``ACTIVITY_RAM_X=1``) the sequencer's merge register changes in 1,018 more cycles a fold and the channel-response write data in 90 more, and no other row moves by more than 3 cycles.

Results
-------

All figures are core clock cycles per fold, against 16,282, except where another clock is named.
A window is the first and last cycle of the fold in which the count occurred.

================================  =========================================  =========================  ======  ================
unit                              counted                                    cycles per fold            share   window
================================  =========================================  =========================  ======  ================
fold accumulator, each of 4       any register loads                         16,279                     100.0%  0 to 16,282
fold accumulator, ``write_data``  128-bit register changes                   11,938                     73.3%   3 to 16,282
fold control                      any register loads                         16,270                     99.9%   0 to 16,282
trim                              any register loads                         16,254                     99.8%   0 to 16,279
ingest, core side                 any register loads                         16,281                     100.0%  0 to 16,282
ingest, ``clk_adc`` side          any register loads                         8,128 of 8,128             100.0%  every cycle
correlator, each of 4             any register loads                         12,248                     75.2%   3 to 12,268
``u_window_gate``                 enable high                                12,232                     75.1%   4 to 12,235
``u_column_gate``                 enable high                                11,352                     69.7%   15 to 12,236
``u_result_gate``                 enable high                                88                         0.5%    144 to 12,237
sequencer                         any register loads                         13,353                     82.0%   0 to 14,036
sequencer, ``chresp_write_data``  512-bit register changes                   5,152                      31.6%   141 to 14,036
estimator                         any register loads                         6,254 (6,238 to 6,280)     38.4%   0 to 12,941
estimator, ``estimate_busy``      high                                       12,915 (12,899 to 12,941)  79.3%   1 to 12,941
``u_data_gate``                   enable high                                12,914                     79.3%   1 to 12,940
``u_ring_gate``                   enable high                                5,214                      32.0%   1 to 12,895
``u_queue_gate``                  enable high                                12                         0.1%    12,393 to 12,938
``u_current_gate``                enable high                                4                          0.0%    12,352 to 12,939
``u_output_gate``                 enable high                                1                          0.0%    12,898 to 12,940
estimator multipliers 0 and 1     operand registers change                   5,201 and 5,222            32.0%   147 to 12,896
estimator multipliers             result used (``sum_build | sum_row``)      5,140                      31.6%   151 to 12,899
detector                          any register loads                         1,114                      6.8%    12,899 to 14,053
``u_datapath_gate``               enable high                                1,112                      6.8%    12,900 to 14,052
``u_lane_gate``                   enable high                                540                        3.3%    12,901 to 14,035
detector Booth rows               operands change                            1,084                      6.7%    12,900 to 14,038
detector Booth rows               result used (``response_valid``)           1,080                      6.6%    12,903 to 14,038
registers, core side              any register loads                         3,257                      20.0%   4 to 16,281
registers, ``hclk`` side          any register loads                         3,257 of 3,257             100.0%  every cycle
fold RAM, collecting bank         chip enable, 4,064 writes and 3,810 reads  7,874                      48.4%   5 to 16,282
fold RAM, correlated bank         chip enable, reads only                    12,232                     75.1%   2 to 12,233
channel-response RAM, each of 2   chip enable, correlator                    4,064                      25.0%   145 to 12,271
channel-response RAM, each of 2   chip enable, detector                      1,080                      6.6%    12,900 to 14,035
================================  =========================================  =========================  ======  ================

The estimator is busy from cycle 1 to ``estimate_done``, 12,915 cycles on average, which confirms the expected figure of about 13,000.
Its registers change in only 6,254 of those cycles, though.
The multipliers work one lag at a time as the correlator drains it, five slots for every one of the 1,016 lags and 60 more in the row passes, and wait between lags.
``u_data_gate`` follows ``phase != PHASE_IDLE`` and stays open for all 12,914 busy cycles.

The macro inputs also move while the chip enable is low.
On the collecting bank the address follows the correlator's read address (8,369 cycles, 32,500 bit toggles a fold), and on both banks ``write_data`` changes in the cycles without a write (4,076 and 3,032 cycles, about 200,000 and 147,000 bit toggles).
The channel-response RAMs see 1,108 address changes and 1,116 write-data changes (about 142,000 bit toggles) without an access, because ``chresp_write_data`` loads ``chresp_read_data`` on every clock and so follows the detector's reads.

Idle windows
------------

The windows below hold for every steady fold and could each be used by a clock gate or a load enable.

* The estimator's data registers behind ``u_data_gate`` (1,052 flops in the two multipliers alone, with ``maximum``, ``pair_real``, ``rho_real`` and the CORDIC data besides) are clocked for 12,914 cycles, while the multiplier registers change in about 5,200. The idle cycles lie between lags in the build phase and in cycles 1 to 146 before the first lag. They are bounded by ``pass_active`` and the pipeline flags ``operand_build`` to ``sum_build`` and ``operand_row`` to ``sum_row``, with the CORDIC's own state for the row passes.
* The fold ``write_data`` register (128 flops per antenna) loads on every clock but is needed only in the 4,064 cycles that follow an add, bounded by ``add_valid``.
* The fold add stage (``add_address``, ``add_samples``) changes in 12,192 cycles for 4,064 updates, bounded by ``update_valid``.
* The fold read path (``read_select``, ``read_data``, 144 flops per antenna) is idle from cycle 12,236 to cycle 2 of the next fold, about 4,050 cycles, bounded by ``fold_read_enable``.
* The sequencer's ``chresp_write_data`` (512 flops) needs new values only while ``draining`` is high. It also changes in the detector's pass, up to cycle 14,036, and is clocked in every idle cycle.
* The correlator's broadcast and drain registers (``tap_broadcast``, ``accumulate_broadcast``, ``slot_select``, ``drain_select``, ``drain_data``) are not behind the existing gates. They are idle from cycle 12,269 to cycle 2 of the next fold, about 4,016 cycles, bounded by ``corr_busy``.
* The status snapshot in ``u_regs`` (198 flops on the core clock) is reloaded at every ``status_capture``, 3,257 times a fold, while its value changed 3 times. The handshake runs freely on both clocks, so the hclk side loads in every cycle.
* The correlated fold bank has no access from cycle 12,234 to cycle 4 of the next fold, where it starts collecting. Its address and write data could be held there, bounded by ``fold_read_enable`` for the address and ``write_valid`` for the data.
* The channel-response RAMs have no access in cycles 0 to 144, 12,272 to 12,899 and 14,036 to the fold's end, bounded by ``port_enable`` in the sequencer and ``chresp_enable`` in ``u_detect``.

The detector is already gated by ``busy`` and its ungated registers change only inside its busy window, so we found nothing further there.
Fold control, trim and ingest work in every cycle of the fold.

What was not checked
--------------------

These are RTL counts on one workload, the locked one.
They say where registers load, not how many of them synthesis keeps or what each toggle costs, and no power figure was computed from them.
Flop counts above are read from the RTL declarations.
The estimator's ``iteration_cycles`` feeds an assertion only and was left out.
The ``clk_adc`` and ``hclk`` rows count their own clock's cycles within a core fold, and their windows are in those cycles.
