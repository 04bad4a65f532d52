Lishui-ACQ specification
========================

Lishui-ACQ is the preamble acquisition and co-phasing block of a UWB HRP anchor radio.
It takes the four antenna streams of the radio front end, folds sixteen preamble symbols per antenna, correlates each fold with the configured length-127 ternary code, estimates a unit co-phasing weight per antenna, combines the four channel responses and reports the first path of the combined response.
It is built in ASAP7 at 1.000 GHz as one flat level, ``lishui_acq``, of about 89,000 cell instances with ten SRAM macros.
The architecture planned 52,000 cells, and Size below explains the measured count.

This page is the block's specification.
The port and register level behaviour that a testbench checks is in the interface description, and the bit-exact arithmetic below is what the reference model computes.

It describes release 1.5, which has the function of release 1.4, including the per-antenna enable mask (Lishui-ACQ antenna enable change).
Release 1.3 has no mask, and its arithmetic is the one below with every antenna enabled.
The sizes and layout figures on this page are those of release 1.3.

Rates and the fold budget
-------------------------

Each antenna gives two complex 6-bit samples per ``clk_adc`` cycle (499.2 MHz), so 998.4 MS/s.
A preamble symbol is the 127-chip code spread by 4, which is 508 chips at 499.2 Mchip/s or 1,016 samples.
At 1.000 GHz a symbol lasts 1,017.6 core cycles, and a fold of 16 symbols (16,256 samples) lasts 16,282 core cycles.
The correlation, estimation and combining of one fold must end within the collection of the next one, so the whole processing budget of a fold is 16,282 cycles.
The testbench measures it as the longest span from a fold's last sample at the ADC port to the transfer of its result on the result port.

Sample format
-------------

``adc_data`` holds antenna ``a`` in bits ``24a+23:24a``.
Within an antenna, the earlier sample is in the low 12 bits, and each sample has I in its low 6 bits and Q in its high 6 bits.
All samples are signed two's complement.

Ingest and trim
---------------

The ADC inputs are registered at the west edge on ``clk_adc`` and written into an asynchronous FIFO of 8 words of 96 bits with Gray-coded pointers.
Every pair with ``adc_valid`` high is written, whether acquisition is enabled or not.

A gap is a cycle with ``adc_valid`` low after at least one pair has been written since the writer's reset.
At a gap the writer stops writing and, one ``clk_adc`` cycle after its last write, raises a gap flag.
The flag crosses to the core through a synchronizer.
Because the flag rises one ``clk_adc`` cycle after the last pointer step, the core's synchronized write pointer already shows every word written before the gap when the flag arrives.
The core reads and uses the remaining words, then aborts the fold in progress and acknowledges.
The writer lowers its flag when it sees the acknowledge, and then writes the next pair with ``adc_valid`` high, which starts a new fold.
The four-phase handshake returns to idle before the writer can raise the flag again.
Pairs offered while the flag is up are dropped.

The core pops FIFO words whether acquisition is enabled or not, and drops them while it is disabled.

The trim stage subtracts each antenna's configured I and Q offsets (signed 6-bit) from every sample and saturates the difference to the signed 6-bit range -32 to 31.
The offsets used for a fold are the ones of the configuration that the fold started with.

Fold accumulator
----------------

A fold RAM word holds 4 consecutive samples of one antenna, each with a signed 16-bit I and Q sum.
Sample ``s`` of a word (``s`` = 0 to 3, earliest first) has I in bits ``32s+15:32s`` and Q in bits ``32s+31:32s+16``.
Word ``w`` (0 to 253) holds the samples ``n = 4w + s`` of the folded symbol, so a symbol has 254 words.
Two ADC words give one fold update per antenna.

Each antenna has two ``fakeram_256x128`` banks.
While one bank collects a fold, the correlator reads the other.
An update reads the word, adds the 4 new samples (sign-extended from 6 bits) in the same cycle and registers the sums, and writes them back in the next cycle.
The first symbol of a fold writes the samples without reading, so the bank needs no clearing.
With sixteen symbols of samples between -32 and 31, a sum lies between -512 and 496 and never overflows.

A fold starts at the first pair taken after acquisition is enabled, after a gap, after a reset of the sample stream, or right after the previous fold.
So a fold starts at an arbitrary sample of the preamble, and the response that the block computes is cyclic.
After 16,256 samples the banks swap and the finished bank goes to processing along with the fold's configuration.
If processing of the previous fold is still busy at that point, the finished fold is dropped and counted as an abort, and the banks do not swap.
A gap in mid-fold aborts the fold and counts it in ``ABORT_COUNT``.
A gap with no sample collected since the last fold boundary counts nothing.

Configuration by fold
---------------------

The register side transfers the whole configuration to the core as one set (see the interface description).
The core keeps the latest set as pending.
A set captured from ``hclk`` waits four ``clk_core`` cycles beside the pending one (``config_captured``) before it replaces it, so that an ``hresetn`` that raced the capture can still drop it, and until then the older set stays pending and can be taken.
At a fold boundary, or at once while no fold has collected a sample, the pending set becomes the active one and governs the next fold's collection (enable and offsets).
When a fold finishes, its active set, including the code, the antenna mask and the detector settings, goes to processing along with the bank and stays there until that fold's result has left the detector.
So a fold is always processed with the settings under which it was collected.
A configuration that disables acquisition is taken at the next fold boundary, and the fold that was finished there is still processed and reported.

In the RTL a set is an ``acq_config_t``.
Its first field is the antenna mask ``antenna_enable`` (``CTRL`` bits 7:4), at bits 342:339 above ``enable`` at bit 338.
Every other field therefore keeps the bit index that it had in release 1.3, and so do the names of its configuration flops (Lishui-ACQ antenna enable change, section Implementation).

Correlator
----------

For lag ``tau`` (0 to 1015), with the fold ``f[n]`` as a cyclic sequence of 1,016 complex samples and chips ``c[k]`` in -1, 0 and +1, the correlation is::

    r[tau] = sum over k = 0..126 of c[k] * f[(tau + 8k) mod 1016]

Write ``tau = 8q + p`` with phase ``p`` from 0 to 7 and ``q`` from 0 to 126.
Since the code taps are 8 samples apart, ``(tau + 8k) mod 1016 = 8((q + k) mod 127) + p``, and each phase is a cyclic correlation of length 127 of the sequence ``g_p[m] = f[8m + p]``.
The sample ``g_p[m]`` lies in fold word ``2m + p/4`` (integer division) at sample position ``p mod 4``.

Each antenna has ``C`` lag columns (``CORR_COLUMNS``, 12 to 24).
A pass computes the lags ``q0`` to ``q0 + C - 1`` of one phase: it loads a window of ``C`` samples in ``C`` cycles, then for 127 cycles applies one broadcast code tap to every column and shifts one new sample into the window.
A phase needs ``ceil(127/C)`` passes and a fold ``8 * ceil(127/C)`` passes of ``127 + C`` cycles.
The four antennas run in lockstep under one sequencer, and each reads at most one fold word a cycle.

Each column accumulates I and Q in 18 bits.
The exact sum lies within ``127 * 512 = 65,024`` in magnitude, so it never overflows.
At the end of a pass each column rounds its sums to 16 bits and holds them in a result register::

    h = saturate16((r + 1) >> 1)        (arithmetic shift, so ties round up)

The next pass starts at once.
Since 127 is prime, the last pass of a phase has ``ceil(127/C) * C - 127`` columns past ``q = 126``.
The sequencer marks them invalid: they write nothing and add nothing to the correlation matrix.

Channel response
----------------

The rounded responses of antennas 0 and 1 go to one ``fakeram7_256x256``, those of antennas 2 and 3 to the other.
Antenna ``a`` uses RAM ``a / 2`` and its local index ``a' = a mod 2``.
Word ``127a' + q`` of that RAM holds the 8 lags ``8q + p`` of the antenna, lag phase ``p`` with I in bits ``32p+15:32p`` and Q in bits ``32p+31:32p+16``.
Words 254 and 255 are unused.

The RAM has no write mask, so the valid result registers drain into it by read-modify-write during the next pass.
A pass ends with at most ``2C`` results per RAM, which take ``4C`` port cycles, and this fits in the ``127 + C`` cycles of a pass for every ``C`` up to 24.
The drain of the last pass runs after it.
As each lag drains, the four antennas' rounded values of that lag also go to the estimator, at most one lag every 5 cycles.

Estimator
---------

The estimator builds the Hermitian antenna correlation matrix from every valid lag's rounded responses ``h_a``::

    R[a][a] += hI_a^2 + hQ_a^2
    R[a][b] += conj(h_a) * h_b   for a < b:
        re += hI_a * hI_b + hQ_a * hQ_b
        im += hI_a * hQ_b - hQ_a * hI_b

The sums are exact in 43-bit signed accumulators (each product is under 2^31 in magnitude and there are 1,016 lags).
``R[b][a]`` is ``conj(R[a][b])``.

Each fold carries the antenna mask of the set it was collected under, and ``m_a`` (bit ``4 + a`` of ``CTRL``) is 1 when antenna ``a`` is enabled.
The estimator zeroes a disabled antenna's response at its lag input, so ``h_a`` above is 0 when ``m_a`` is 0, and that antenna's row and column of ``R``, its energy included, are 0.
The enabled entries are the same sums as without the mask, and with every ``m_a`` at 1 the arithmetic is that of release 1.3.

The strongest antenna ``s`` is the enabled antenna with the largest ``R[a][a]``, the lowest index on ties, and 0 when no antenna is enabled.
Since the disabled energies are 0, a largest energy above 0 always belongs to an enabled antenna, and on a fold whose enabled energies are all 0 ``s`` is the lowest enabled antenna (1 with mask 1110).
The matrix is then scaled to 16 bits by one shift for all entries::

    S = max(0, bitlen(max_a R[a][a]) - 15)
    R'[a][b] = R[a][b] >> S             for a <= b (arithmetic, on each component)
    R'[b][a] = conj(R'[a][b])           for a < b

where ``bitlen(x)`` is the number of bits of ``x`` (0 for 0).
Only the upper triangle is stored and shifted, and the lower one is its conjugate, so ``Im R'[b][a]`` is ``-(Im R[a][b] >> S)``.
By the Cauchy-Schwarz inequality every stored component of ``R'`` then fits in signed 16 bits.
``S`` thus comes from the enabled antennas alone, and a strong disabled antenna costs the others no precision.

The weights start as ``w_s = (2047, 0)`` and ``w_a = (0, 0)`` for the other antennas.
Three iterations follow, back to back, each with the weights of the previous one::

    rho_a = sum over b of R'[a][b] * w_b     (complex, exact)
    w_a   = unit(rho_a)                      if m_a = 1
    w_a   = (0, 0)                           if m_a = 0

The mask comes after ``unit``, because ``unit(0, 0)`` is (2047, 0) and a disabled antenna's ``rho`` is always 0.
The first set is not masked, so with no antenna enabled it has (2047, 0) on antenna 0, but ``R'`` is then all zero and the first iteration sets every weight to (0, 0).

Since ``R[a][b] = sum over tau of conj(h_a) h_b``, ``rho_a`` equals the inner product of antenna ``a``'s response with the combined reference ``sum over b of w_b h_b``, and one iteration needs 16 complex multiply-adds instead of a pass over the 1,016 lags.
Each iteration must end within 1,017 cycles, the length of one symbol.

``unit`` is a 12-step CORDIC, bit-exact as follows (``>>`` is an arithmetic shift)::

    unit(re, im):
        if re == 0 and im == 0: return (2047, 0)
        b = bitlen(max(|re|, |im|))
        if b > 18: x, y = re >> (b - 18), im >> (b - 18)
        else:      x, y = re << (18 - b), im << (18 - b)
        flip = x < 0
        if flip: x, y = -x, -y
        ux, uy = 9944, 0
        for i in 0..11:
            if y >= 0:
                x, y   = x + (y >> i), y - (x >> i)
                ux, uy = ux - (uy >> i), uy + (ux >> i)
            else:
                x, y   = x - (y >> i), y + (x >> i)
                ux, uy = ux + (uy >> i), uy - (ux >> i)
        wI = clamp((ux + 4) >> 3, -2047, 2047)
        wQ = clamp((uy + 4) >> 3, -2047, 2047)
        if flip: wI, wQ = -wI, -wQ
        return (wI, wQ)

The vector ``(x, y)`` is turned onto the positive real axis while ``(ux, uy)`` is turned the opposite way, so ``(ux, uy)`` ends at the angle of ``rho`` with length ``9944 / 0.6072529 / 8 = 2047``.
The starting length 9944 is 2047 times the CORDIC gain correction, with 3 extra fraction bits.
Weights are signed Q1.11 on a circle of radius 2047, and the clamp keeps +1.0 at 2047 instead of wrapping to -2048.
The final weights and the strongest antenna are held in registers until the next fold's estimate ends.

Combiner and detector
---------------------

For each lag the combined response and its magnitude are::

    yI  = (sum over a of wI_a * hI_a - wQ_a * hQ_a) >> 13
    yQ  = (sum over a of wI_a * hQ_a + wQ_a * hI_a) >> 13
    big = max(|yI|, |yQ|),  small = min(|yI|, |yQ|)
    mag = big + (small >> 2) + (small >> 3)

The shift is taken once on the exact sum.
``yI`` and ``yQ`` fit in signed 17 bits and ``mag`` in unsigned 17 bits.

All lag arithmetic below is modulo 1,016, so windows and CFAR cells wrap from lag 1015 to lag 0.

The detector settings are ``T = 2^(train + 1)`` training cells on each side, ``G = guard`` cells on each side, ``scale`` in units of 1/8, ``peak_threshold`` and the first-path window ``W``.
A cell ``tau`` passes CFAR when::

    sum  = sum over i = 1..T of mag[tau - G - i] + mag[tau + G + i]
    mean = sum >> (train + 2)
    pass = (mag[tau] << 3) > scale * mean

The detector reads the response twice.
The first pass combines all 1,016 lags in order and finds the peak ``P``, the first lag of largest ``mag``.
The second pass combines the lags from ``P - W - G - T`` to ``P + G + T`` again, which covers the CFAR cells of every lag in the first-path window.

* ``detected`` is set when ``P`` passes CFAR and ``mag[P] >= peak_threshold``.
* The first path is the earliest lag of the window ``P - W, ..., P`` (in that order) that passes CFAR and has ``mag >= peak_threshold``, or ``P`` if none does.
* The peak magnitude in the result is ``mag[P]``, saturated to 16 bits.

For example, with the peak at lag 3, a weaker path at lag 1011 and ``W = 32``, the window runs from lag 987 through 1015 and 0 to 3, and the first path is reported at lag 1011.

A disabled antenna's weight is (0, 0), so the combined response is the exact sum over the enabled antennas.
With no antenna enabled ``mag`` is 0 at every lag, so the peak and the first path are lag 0 with magnitude 0, and ``detected`` is 0 because no lag passes CFAR (``0 > scale * 0`` is false).

The result word carries the first-path lag, the peak lag, the peak magnitude, the detection flag, the strongest antenna and a 9-bit fold sequence number (see the interface description).
A two-entry buffer drives ``res_data``.
A result that finds both entries full is dropped and counted in ``DROP_COUNT``, and the sequence number still advances, so the receiver sees the gap.

Processing schedule
-------------------

Per fold, after the bank swap, at ``C`` columns:

======================  =====================  =============  =============
step                    cycles                 C = 12         C = 16
======================  =====================  =============  =============
correlation             8 ceil(127/C) (127+C)  12,232         9,152
last drain              5 per valid column     about 40       about 80
estimation              three iterations       at most 750    at most 750
combining and CFAR      two passes             at most 1,220  at most 1,220
total                                          about 14,260   about 11,210
======================  =====================  =============  =============

``CORR_COLUMNS`` is 12.
The architecture asks for the value within 12 to 24 that comes nearest the planned 52,000 cells, and the first synthesis gave 91,000 cells at 13 columns (see Size below), so the smallest value is taken.
The workload run of the testbench measures 14,064 cycles from a fold's last sample at the ADC port to its result on the result port, which leaves 2,218 of the 16,282 cycles.
The estimator's CORDIC takes two cycles a step, which costs 144 cycles a fold, and the pipeline stages that the estimator and the detector gained for setup at SS cost 22 more.
The estimator's scale step takes one pass of about six cycles for each bit of ``S``, and a mask can only lower ``S``, so the mask never lengthens a fold's processing.

Clock gates
-----------

ASAP7 has no enable flop, so a register that loads only now and then costs a hold mux per bit and burns clock power in every cycle.
Groups of registers that share a load condition therefore sit behind a clock gate (``acq_clock_gate``, an ICG cell), and each SRAM has a gate of its own, because the RAM Liberty charges about 1.3 pJ on every clock edge whatever ``ce_in`` is.
Every gate takes ``clk_core`` as it leaves the controller, never a gated clock, so that the tree can make each gate a leaf driver (section Clock-path budget).
Its test enable is ``scan_en``, so every gate is open in shift, and in capture a gate follows its functional enable.

Three rules hold for every gate:

- The enable pin is driven straight from a flop that holds, one cycle ahead, whether the group must be clocked in the next cycle. The gate's clock arrives about one leaf stage (some 40 ps) before the flops', so an enable with logic after the flop would be judged only on the clock-tree database and would lose there what placement showed.
- A gate may open in more cycles than the group needs, never in fewer. Where it opens exactly on the loads, the hold muxes are gone. Where it cannot (the enable depends on a synchronized request or a rise that is not known a cycle ahead), the hold muxes stay and the gate saves only clock power.
- A group with a synchronous reset is opened by its load or its reset, and the enable flop is set in reset, so that ``rst_core_n`` clears the group from any start state.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - gate
     - registers
     - enable, one cycle ahead
   * - ``acq_fold_ram`` ``u_clock_gate`` (8)
     - the fold bank
     - the next update read, the write-back, or the correlator busy while it is the correlated bank
   * - ``acq_chresp_ram`` ``u_clock_gate`` (2)
     - the channel-response RAM
     - the next port enable of the sequencer or the detector
   * - ``acq_fold`` ``u_write_gate`` (4)
     - write-back address and data
     - the add stage's valid
   * - ``acq_fold_ctrl`` ``u_low_sample_gate`` and ``u_high_sample_gate``
     - the update's first and second ADC word
     - a pop of the first or second word of a pair
   * - ``acq_fold_ctrl`` ``u_active_gate`` and ``u_process_gate``
     - the active configuration and the one that goes to processing (hold muxes kept)
     - a new configuration, or a fold's finish
   * - ``acq_regs`` ``u_pending_gate``
     - the pending configuration set
     - the offer of a captured set (``config_settle[3]``)
   * - ``acq_cophase`` ``u_lag_gate``
     - the four lags of the matrix build
     - the sequencer's lag valid
   * - ``acq_cophase`` ``u_search_gate``
     - the strongest-antenna search (hold muxes kept)
     - the next search pass
   * - ``acq_cophase`` ``u_vector_gate``
     - the CORDIC's registers
     - the CORDIC's next state not idle
   * - ``acq_cophase`` ``u_data_gate``
     - multipliers, pair and rho
     - the next pass, or any product under way
   * - ``acq_detect`` ``u_result_gate``
     - sequence number, result count, last result, result seen and the second result entry
     - the next produce, and set in reset
   * - ``acq_detect`` ``u_head_gate``
     - the head result entry (``res_data``)
     - the next produce, a produce or a waiting second entry, and set in reset

The correlator's column, window and result gates, the estimator's ring, queue, current and output gates and the detector's datapath and lane gates are those of release 1.3.
In an RTL simulation of the workload run (about 114,900 core cycles, counted by probes bound in for the purpose) each fold bank was clocked in 52.6% of cycles and each channel-response RAM in 26.9%, against every cycle before release 1.7, and the estimator's data gate was open in 33,858 cycles instead of 77,505.

Size
----

The planned 52,000 cell instances rested on 450 to 650 cells for each 16-bit product.
Mapped for 1 GHz at SS they take 1,500 to 2,000, and ASAP7's lack of an enable flop doubles the cost of every held register bit.
So the planned size is corrected to the measured one: 88,931 cells after synthesis at 12 columns, of which 13,820 are flops, and 28,429 um2 with the macros.
The estimator and the detector are the two largest units after the correlator, at about 26,000 cells each in a hierarchical count.
The locked ceiling of 104,000 cells still holds.

Clocks and modes
----------------

The four clocks are asynchronous to each other.

=============  ===============  ===========  ==========================================
clock          source           period       clocks
=============  ===============  ===========  ==========================================
``clk_core``   chip PLL         1.000 ns     fold, correlator, estimator, detector, FIFO read side
``clk_adc``    ADC, forwarded   2.0032 ns    ADC port registers, FIFO write side
``hclk``       SoC fabric       5.000 ns     AHB-Lite registers
``clk_scan``   test controller  10.000 ns    every scanned flop in shift, the hclk flops in capture
=============  ===============  ===========  ==========================================

The crossings are the FIFO's Gray pointers with the gap flag and its acknowledge, the configuration and status handshakes between ``hclk`` and ``clk_core``, the reset synchronizers, and ``scan_en`` into the clock controllers.
Every synchronizer has two stages, except the clock controllers' ``scan_en`` synchronizer, which has three.

======== ================= ================= ================= ==================================
mode     clk_core flops    clk_adc flops     hclk flops        held by case analysis
======== ================= ================= ================= ==================================
func     clk_core          clk_adc           hclk              test_mode 0, scan_en 0
shift    clk_scan          clk_scan          clk_scan          test_mode 1, scan_en 1
capture  2 clk_core pulses 2 clk_adc pulses  clk_scan          test_mode 1
======== ================= ================= ================= ==================================

One clock controller per fast clock sits beside its clock pin.
In shift it passes ``clk_scan``.
In capture, ``test_occ_sel`` picks the one domain that captures: 01 gives exactly two ``clk_core`` pulses and 10 two ``clk_adc`` pulses, each after the fall of ``scan_en`` has passed a synchronizer in the fast clock's domain, and 00 lets the ``hclk`` flops capture on ``clk_scan``.
The tester holds ``clk_scan`` low during a fast-domain capture, so the switch from ``clk_scan`` to the fast pulses happens while both are low and cannot make a runt pulse.
The controllers' own flops run ahead of the switch and stay out of the scan chains.

Scan is full, with ASAP7 ``SDFH`` flops swapped in after synthesis and stitched by placement into 16 chains: 0 to 13 on ``clk_core``, 14 on ``clk_adc`` and 15 on ``hclk``.
No chain ends on a synchronizer's first stage.
The clock gates are ICG cells with their test enable on ``scan_en``.

Clock-path budget
~~~~~~~~~~~~~~~~~

Insertion delay, from the block pin to every flop and macro clock pin with the controller included, is at most 350 ps in every domain and mode, and skew within a domain at most 80 ps.
Every clock-path cell (port buffer, controllers, clock gates, trunk and leaf buffers) is SLVT, while the flops stay LVT or RVT.

Each controller sits beside its own clock pin, with its port buffer.
For ``clk_core`` that is the middle of the north edge, 98 um from the core's centre.
A root buffer beside the controller drives a trunk node at the centre, and the trunk then splits four ways twice (4 and about 18 nodes) to reach about 70 drive points.
A drive point feeds about ten leaf drivers, and a leaf driver clocks up to 32 registers within 40 um (half perimeter).
The leaf driver of free registers is a BUFx6f, and each SRAM clock pin (25 fF) has a leaf driver of its own.
From release 1.7 every SRAM has its own clock gate on the controller's output net, and the tree makes that gate an ICGx5 beside the macro's clock pin, clear of its 2.16 um halo on the pin side, in place of the BUFx6f.
The pin is at the macro's north-west corner (north-east when mirrored), so for a bank B macro the gate stands beside the blocked gap between the banks, never in it.
A gated macro is then exactly as many stages from the pin as a free register, but the gate is slower than the buffer, by about 8 ps at SS with the macro's 25 fF.
Gated registers get a copy of their clock gate (ICGx5) as their leaf driver, so the nineteen functional gates become about 410 gates at the leaf level, and a gated register is exactly as many stages from the pin as a free one.
No branch needs delay buffers to match another.
The trunk nets above the leaves have double spacing at the minimum width, because ASAP7 allows no wire whose width is an even multiple of the minimum.
The port buffer of ``clk_core`` is a BUFx12f and the OR of its switch an OR2x6, one size above the other controllers, since they drive the largest tree.

The controllers' own flops (three of the capture window and three of the ``scan_en`` synchronizer) must run on the clock ahead of the switch.
They sit behind a chain of small buffers that brings them to the tree's mean arrival at SS, so they stay inside the domain's skew.

We budget each stage at SS with the late derate as the delay from the previous stage's output to its own, so a row holds the wire that the stage is driven through.
One SLVT stage takes about 20 ps at 30 ps input slew, and a clock wire on M5 (19.3 ohm/um, 0.17 fF/um) adds 0.5 r c L\ :sup:`2`, which is 16 ps for 100 um and 4 ps for 50 um, plus its resistance times the load.
The estimate column is the tree script's figure for one register (``u_regs.config_pending[54]``) on run 20's placement, with placement parasitics and before legalization.

=============================  ========  ========  =============================================
stage (clk_core, SS)           budget    estimate  wire and load
=============================  ========  ========  =============================================
port buffer                    25 ps     23.5 ps   pin wire, driven by the specified BUFx4
controller clock gate          15 ps     14.4 ps
controller OR                  20 ps     19.8 ps
root buffer                    25 ps     24.0 ps   beside the OR
trunk node at the centre       50 ps     51.8 ps   98 um from the root
quadrant node                  75 ps     76.3 ps   about 75 um from the centre, four loads
four-way level                 50 ps     48.4 ps   four or five drive points within about 40 um
drive point                    45 ps     42.0 ps   ten leaf drivers within about 30 um
leaf driver and its wire       40 ps     38.2 ps   32 registers within 40 um
total                          345 ps    338.4 ps  5 ps left for legalization
=============================  ========  ========  =============================================

The binary trunk of run 20 had two more levels and reached 368 to 407 ps in the same estimate, and 328 to 410 ps at sign-off.

``clk_adc`` and ``hclk`` use the same leaves and drive points with fewer levels above them, since their registers sit within about 70 um of their pins.

``clk_adc`` drives only the ADC port registers and the FIFO's write side at the west edge.
The 97 port registers are placed beside their pins and get their own branch of four leaves, level with the four drive points of the FIFO's write side, so they are clocked early and each ADC input needs little hold delay.
``hclk`` drives the register file under the AHB pins through its test mux.
In shift, ``clk_scan`` enters beside ``clk_core`` at the north edge and reaches the ``clk_adc`` controller at the west edge over about 260 um with three SLVT repeaters.
Its port buffer is a BUFx12f, as on ``clk_core``, and drives only the core controller's scan gate, while a second BUFx12f beside it drives the repeaters to the other two controllers.
``clk_scan_core`` then has ``clk_core``'s path up to the switch, where one BUFx4 for all three controllers had made it 22 ps slower.

Repair margins
~~~~~~~~~~~~~~

The flow repairs on estimated parasitics, so each margin covers the difference between an estimate and the extraction after detailed routing, measured on earlier runs.
Setup is repaired with no margin, because the constraints already carry 30 ps of uncertainty and setup came out better after routing than at global routing.

=========================================  ========  ==========================================================
repair                                     margin    reason
=========================================  ========  ==========================================================
hold after the tree, func                  5 ps      sign-off's 10 ps hold uncertainty is in the constraints
hold from the scan inputs, shift, capture  55 ps     routing took up to 40 ps from the tree stage's estimate (run 31)
hold after global routing                  10 ps     a 15 ps margin brought 5,583 endpoints into repair
hold into SRAM pins after global routing   25 ps     routing took up to 14.5 ps from these paths (run 21)
slew after global routing                  20%       extraction read up to 22% more on failing nets (run 21)
fanout at placement                        48 loads  nets of 61 and 88 loads failed slew after extraction
slew in the routed ECO                     20%       extraction read 11% to 48% over the placement estimate
hold in the routed ECO                     8 ps      routing the ECO took 6.6 ps from an untouched path (run 21)
=========================================  ========  ==========================================================

The SRAMs need 50 ps of hold at their inputs, and their writing flops drive them over the longest data wires in the block, which the global-route estimate overrates.
On the worst channel-response input of run 21 the estimate gave the inverter 13.8 fF against 10.1 fF extracted, so that path lost 14.5 ps of hold in routing and missed by 3.4 ps at FF.

The ECO on the routed block times every untouched path on its extraction, which is exact until the changed nets are routed.
Their new wires then change the coupling of the paths beside them, and on run 21 one SRAM input that the ECO did not touch went from +5.27 to -1.37 ps at FF, so the ECO's hold margin is 8 ps, and the stage fails on any miss left after it has routed.

ECO on the routed block
~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` repairs hold and slew over the whole routed block.
A later change to the routed database is an edit script, named in ``EDIT``, that starts from ``8_route.odb`` and writes ``8_eco_edit.odb`` with a list of its new and changed cells in ``8_eco_changed.txt``, one instance name a line.
The nets of the routed block are recorded before the edit, and a net counts as changed when it is new or its pins differ from that record.
``make eco-repair EDIT=...`` then repairs the change's cone alone, which is the listed cells, every cell on a changed net, and the cells behind buffers and inverters on those nets, up to three levels deep.
Every other cell and net is dont_touch while the resizer runs, so the rest of the block keeps its routed wires and is timed on its own extraction.

func is repaired first, at all three corners in one session, with the margins above.
Hold in shift and capture follows, at SS and FF, one corner per session with the tree stage's 5 ps, because with two corners loaded the scan clocks generated at the controllers take the slow latency at the fast corner too.
Hold endpoints outside the cone that are already below the margin are not repaired, and each session names them in its log.
Changed and new cells are legalized with two sites clear on each side, and a cone endpoint that still misses hold on the extraction of the untouched nets gets a buffer in front of it.
The changed nets then lose their wires and are global-routed again, and the same routing rule as for ``make eco`` routes them alone.
For example, the antenna enable change of release 1.4 gave a cone of 3,143 cells and 5,663 nets out of about 100,500 cells, and 747 changed nets became 790 after repair.

Floorplan
---------

Utilization is the placed standard cells (taps and spare cells included, fill and decap not) plus the macros, over the core.
It is 56%, and routing must end within 0.3 points of it, so at most 56.3%.
The macros are 8 x 16.72 x 84.0 plus 2 x 33.25 x 84.0 um, or 16,822 um2, with all their pins on the west edge on M4.
The plan's 10,000 um2 of placed cells would give a core of about 47,900 um2 (277 x 173 um).

Release 1.3 sized its outline for what routing ends with, not for the synthesized cells.
In run 17 the synthesized cells, counted at the size of their scan flops, were 12,405 um2, placement made them 13,252 um2 and routing 14,189 um2, so scan, repair, the clock trees and the hold buffers added 14.4%, 7.1% of it after placement.
With the pipeline stages of run 19, setup met at placement and scan and repair added only 3.0% (12,530 um2 synthesized, 12,902 um2 placed).
The floorplan stage therefore multiplied the synthesized cell area by 1.10 and sized the core for 56%.
That gave the core of release 1.3, from (2.160, 2.160) to (299.376, 187.920) um, or 297.216 x 185.760 um (55,211 um2), and a die of 301.536 x 190.080 um (57,316 um2), inside the specification's die area of 58,000 um2.

Releases 1.5 and 1.6 kept that die and core as fixed figures, so that chip integration and the pins of the LEF abstract stood through their changes.
Release 1.5 routed at 55.87% in it.

Release 1.7 recovers area, so the floorplan stage sizes the outline from the content again, with a growth factor measured on release 1.5.
Its synthesized cells, counted at the size of their scan flops, were 12,594 um2, and sign-off measured 13,771 um2 of routed cells, spares included, so scan, repair, the clock trees, the hold buffers and the spares add 9.35%.
Its taps took 251 um2, or 0.65% of the core outside the macros.
With these two figures the stage predicts 55.87% for release 1.5, which is what sign-off measured on its final database.
The core is sized for 56% of the predicted content at 1.6:1.
Its height is rounded to a multiple of 2.16 um (eight rows) and is never below 172.8 um, and its width is rounded up to a multiple of 0.432 um, so that rows, sites and the M4 and M5 tracks of the macro pins line up.
The stage prints the content, the core, the die and the expected utilization on every run.

A die of at most 55,000 um2 then needs at most 11,497 um2 of synthesized cells, 8.7% less than release 1.5.
That content gives a core of 291.600 x 181.440 um and a die of 295.920 x 185.760 um (54,970 um2).
On the RTL of release 1.6, with 12,600 um2 of synthesized cells, the stage gives a core of 296.784 x 185.760 um and a die of 57,234 um2, one column narrower than release 1.5.

The pins keep their edges and their order along each edge, and their positions follow the outline.
Each interface is a pin group with a fixed order in a region of its edge, and a group keeps its list order with the lowest coordinate first, so the order does not depend on the outline.
The floorplan check compares the die, the core and every signal pin (layer, shape and order along its edge) with the table of release 1.7, which ``make outline-table RELEASE_DATABASE=FILE`` writes from its routed database by ``scripts/outline_table.tcl``.
``make outline-fault`` floorplans a core one column wider into a scratch folder, and CI requires the check to reject it on its outline and pins.
A placed database lacks the tree and hold buffers, about 3% of the content, so the check accepts it from 53%, and a routed one from 55.7% to 56.3%.
A core 173 um high holds two 84 um macros stacked, but never a macro row beside a pin channel, so the macros stand in five north-south columns of two, and each pin edge faces a logic band.
The columns follow the data flow.
The ADC samples enter at the west edge, each fold RAM faces the band that holds its fold and its correlator, and the correlators hand their lags to the estimator east of fold 3.
The correlator sequencer writes the channel responses by read-modify-write and the detector reads them, so both sit in the band that the channel-response column faces, and the result leaves through the narrow output band behind that column.
Fold 1 and fold 2 stand back to back, each fold column holds bank A on top of bank B, and the gap between the stacked macros is a placement blockage.

From west to east, for the 297.22 x 185.76 um core of release 1.5, with widths in um and cell areas in um2 (the floorplan prints the widths on every run):

================  =====  ===================================================  ==========  ==========
column            width  units                                                cells       run 27
================  =====  ===================================================  ==========  ==========
ingest band       12.37  ``u_ingest``, ``u_dc_trim``, the ADC-side resets     698         721
fold 0            16.72  mirrored, pins east
band 0-1          36.39  ``g_fold[0]``, ``g_fold[1]``, ``g_corr[0]``,         2,193       2,251
                         ``g_corr[1]``
fold 1            16.72  pins west
fold 2            16.72  mirrored, pins east, back to back with fold 1
band 2-3          43.51  ``g_fold[2]``, ``g_fold[3]``, ``g_corr[2]``,         2,679       2,741
                         ``g_corr[3]``, ``u_fold_ctrl``
fold 3            16.72  pins west
estimator band    46.44  ``u_cophase``                                        2,880       2,927
detector band     49.74  ``u_corr_seq``, ``u_detect``                         3,390       3,526
channel response  33.25  pins west
output band       8.64   result port buffers
================  =====  ===================================================  ==========  ==========

The cells column is the area of each band's units in the synthesized netlist, with flops counted at the size of their scan flops, as the floorplan stage measures it.
The run 27 column gives the same units as placed in run 27, for comparison.
Units are found by name, and a cell without an RTL path takes the unit of the nearest named register, as in the units picture.
The register file, the clock controllers and the core-side resets (776 um2) belong to no band and go to a strip along the north edge of the four western logic bands, under the AHB and test pins.

Every band gets the same density over its rows.
Rows stop 2.16 um short of each side that a band shares with another column, so nine halos take 19.44 um, and the output band takes a fixed 8.64 um.
That leaves 297.22 - 4 x 16.72 - 33.25 - 8.64 - 19.44 = 169.01 um of rows, and the 12,616 um2 of cells fill them at 40.2%.
The north strip holds the free cells at the same density, so its height is 185.76 x 776 / (698 + 2,193 + 2,679 + 2,880 + 776) = 15.62 um.
For example, the estimator band needs 2,880 / 0.402 / (185.76 - 15.62) = 42.1 um of rows, and with a halo on each side it is 46.44 um wide.
Because the estimator and detector bands meet without a macro between them, their halos leave a free lane of 4.32 um.
The macro columns are then put on the 0.432 um grid, which moves each by less than 0.22 um.

The floorplan stage records each band as a region with its list of units.
Placement puts the cells of those units into their regions for a rough first global placement, stopped at 30% overflow and not timing-driven, and then removes the regions.
The timing-driven global placement starts from that banded placement and may let cells cross band edges, so the bands guide the placer rather than fence it.
Held as fences to the end, the bands cost 36% of wirelength and most of the setup slack (run record "Band widths from the measured units").
As placed in run 28c, correlators 0 and 1 sit 98% in band 0-1 and correlators 2 and 3 99% in band 2-3, the estimator 75% in its band, and the detector and the sequencer 82% in theirs.
The ingest band keeps the ADC port registers, while the FIFO settles beside folds 0 and 1 (64% of the ingest cells in band 0-1) and the trim spreads over bands 0-1 and 2-3.
Bands talk over the macros on M5 to M7.
The sequencer feeds every correlator through a registered fanout tree.
The ``clk_core`` tree is rooted at the core's centre, with its controller beside the pin.

Spare cells
-----------

Changes that come after the base layers are frozen are made in metal only, from spare cells that placement leaves in clusters over the logic bands.
Every spare instance is named ``spare_cell_N_KIND_I``, where ``N`` is its cluster.
No RTL or synthesized name starts with ``spare_cell_``, whereas a plain ``spare_`` prefix would meet ``spare_data``, ``spare_valid`` and ``spare_load`` of the result buffer.

Area
~~~~

Release 1.4 routed at 55.81% of the 55,211 um2 core.
The limit of 56.3% leaves 0.49 points, or 270 um2, which is about 2% of the standard-cell area.
The antenna enable mask takes about 30 um2 in RTL form, so at most 240 um2 is left for the spares.
We give them 104.8 um2 (0.19 points) and keep the rest as margin for the repair and hold buffers, whose area changes from one build to the next.
Release 1.5's routed cells include the spares, so the growth factor of release 1.7's outline covers them and they need no room of their own.

Mix
~~~

The mix follows the late changes that this block is likely to need.
Each cluster holds the cells below, and one more TIELOx1 that ties the inputs of all of them.

==============================================  ===================================  ===========
change                                          spare cells                          per cluster
==============================================  ===================================  ===========
reset or tie value of a configuration register  TIEHIx1, TIELOx1, INVx2              1, 1, 3
gate in a control or status path                NAND2x1, NOR2x1, AOI22x1, OAI22x1    3, 3, 1, 1
mux in a datapath select                        AO22x1, with an INVx2 on the select  2
compare or parity term                          XOR2x1                               1
slew fix                                        BUFx2, BUFx4f                        1, 1
hold fix                                        HB1xp67 (delay cell)                 1
register bit of ``clk_core``                    SDFHx1                               2
register bit of ``clk_adc``                     SDFHx1, see below                    2
register bit of ``hclk``                        SDFHx1, register file cluster only   4
==============================================  ===================================  ===========

A changed reset or tie value needs a tie cell of the other polarity, or an inverter after the existing one.
A new term in an enable or status path is a NAND2 or NOR2, or an AOI22 or OAI22 where it joins two others, and three of the simple gates let one cluster take a change of two or three terms.
The library has no MUX2, so a select is an AO22 with an inverter for the inverted select.
The spare flops are the flow's scan flop (SDFHx1, LVT like every other register), so a new register bit is on a chain of its own domain and tested like any other.

With 39 clusters the block holds:

==============  =========  =====
kind            cell       count
==============  =========  =====
inverter        INVx2        117
NAND2           NAND2x1      117
NOR2            NOR2x1       117
AOI             AOI22x1       39
OAI             OAI22x1       39
mux             AO22x1        78
XOR2            XOR2x1        39
buffer          BUFx2         39
buffer          BUFx4f        39
hold buffer     HB1xp67       39
tie high        TIEHIx1       39
tie low         TIELOx1       78
flop, clk_core  SDFHx1        78
flop, clk_adc   SDFHx1        12
flop, hclk      SDFHx1         4
==============  =========  =====

The tie low count includes the 39 TIELOx1 that tie the inputs.
That is 874 cells and 104.8 um2, and the floorplan check requires exactly these counts on the placed, clock-tree and final databases.

Placement
~~~~~~~~~

Spares are added right after global placement and before the chains are stitched.
The logic bands are found from the placed macros, as the stretches of core between the macro columns and their 2.16 um halos, so no spare stands in a macro column or in the channel between two stacked macros.
Each band gets one column of clusters per 28 um of its width, and five rows of clusters over the core's height, which makes 35 clusters on the bands of the Floorplan section.
The register file, fold control, estimator (``u_cophase``) and detector get one more cluster each, because most late control changes land there.
Each stands at the centre of its unit's cells, and the register file's at the centre of the ``hclk`` registers.
The ``clk_adc`` flops go into the clusters of the ingest band, which faces the ADC pins, and into the one other cluster nearest the ``clk_adc`` register farthest from them, and the ``hclk`` flops only into the register file's cluster.
A cluster's cells share the four rows nearest its site, one free site apart, and they avoid the taps and each other.

The floorplan check measures the Manhattan distance from every placed logic cell to the centre of the nearest cluster that still holds a free spare of the kind, and for spare flops from every register of their domain.
Gates are measured kind by kind (NOR2, NAND2 and so on), and the worst kind is reported, because a later change can use only spares that are still free.
Half a column pitch and half a row pitch of the grid give about 35 um at most in the widest band, and the check bounds gates and ``clk_core`` flops at 40 um. With four rows of clusters the longest distance was 42.7 um on these bands, so the grid has five.
The other two domains reach further, because their flops stay where the plan puts them while placement spreads the domain's registers.
The FIFO's write side spills from the ingest band into band 0-1, and the configuration registers spread over the middle of the north half, next to the logic that reads them.
The first stage of the ``clk_adc`` core reset's synchronizer is placed near the core reset pin in the north middle, 112 um from the ingest band's clusters in run 31, while the rest of the domain stays within about 70 um.
At 2.0 ns (``clk_adc``) and 5.0 ns (``hclk``) such a wire costs little, so the check bounds both at 125 um.
The first bound for ``clk_adc``, 90 um, came from one placement (81.3 um) and failed on CI's placement and run 31's, both on that synchronizer.
With release 1.6's RTL in main, CI's placement put that stage 126.2 um from the ingest band's clusters, so since then the cluster nearest the farthest ``clk_adc`` register also holds two ``clk_adc`` flops, and the bound stays.
The figures below are those of release 1.5's final database (run 32, the routed floorplan check). Release 1.6's change keeps one spare of each kind free in every cluster it uses, and on its final database (run 33) the check gave the same four figures, measured to free spares only.

===============  ============  ==========
spares           longest (um)  bound (um)
===============  ============  ==========
gates and ties           38.0          40
flops, clk_core          37.6          40
flops, clk_adc          112.0         125
flops, hclk              97.9         125
===============  ============  ==========

Connections and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied through its cluster's TIELOx1, and every output is left open.
A spare flop has D on the tie, SE on ``scan_en``, and its clock pin on the ungated clock net of its domain (the net behind the domain's controller), so the clock tree gives it a leaf like any other register.
The stitcher then puts it on a chain of its domain, and the reordering after the tree treats it like the rest.
Supplies are connected before the spares are made dont_touch, because ``global_connect`` skips a dont_touch cell.
Gates and ties are LOCKED and dont_touch, and so are the tie nets.
Spare flops are FIRM but not dont_touch, since the tree builder and the reordering rewire their clock and scan pins and stop on a dont_touch flop (ODB-0370).
SDF cells are don't-use in every stage, so repair cannot resize a spare flop, and the removal of gates and buffers without loads skips the prefix.

A metal-only change writes a table of the spares that it used, and the floorplan check reads it from ``USED_SPARES``.
The table is tab-separated with the header ``spare cluster pin net``, and lines starting with ``#`` are comments.
It has one row per reconnected signal pin, which is every input and the output of a used gate, and D and QN of a used flop, with net names as the database holds them but without escapes:

.. code-block:: text

   spare_cell_38_nand_0       38  A   detect_busy
   spare_cell_38_nand_0       38  Y   eco_test_hold
   spare_cell_38_core_flop_0  38  D   eco_test_next
   spare_cell_38_core_flop_0  38  QN  spare_cell_38_core_flop_0_qn

A used spare must hold exactly its listed connections, with no signal pin left on the tie.
A used gate stays LOCKED and dont_touch.
A used flop keeps its clock in its domain, SE on the scan-enable tree and its place on a chain, so only D and QN may be listed.
Every spare that the table does not name must still be free, and a row that names no spare, a wrong cluster, the cluster's own tie cell or a pin twice fails the check.
The counts by kind are printed as used and free, and they must still add up to the 874 of the table above.
``make check-used-spares`` reconnects three spares of cluster 38 in memory from ``tests/cases/used_spares`` and runs the check with that table, with no table, with one net doctored and with bad rows; only the first may pass, and each of the others must fail on exactly the spares or rows that were changed.

Sign-off's own notes on spare cells say that it needs no entry for spare gates or flops, so its configuration has none.
Its equivalence and RTL checks passed with the spares in, with no such entry, in runs 29 to 32; run 32 is release 1.5.

Routing a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's change was made by the edit, routing and wiring scripts at tag ``v1.6`` (``flow/metal_edit.tcl``, ``flow/metal_route.tcl``, ``flow/metal_wires.tcl``), and the next metal-only change starts from them.
Two things learned on that change must go into them first:

- The routing session holds every old net as special wiring copied from the database. The copy must give each segment the shape type ``STRIPE`` and must also copy the ``RECT`` patches of the old wires, read with the wire decoder. With shape type ``NONE`` the router lengthens each segment by half a width at both ends, and the path iterator skips the patches, so release 1.6's routing left corner-spacing markers against old nets and needed an old net made regular (Result-full ECO runs, section Cause of the corner-spacing markers). A trial with both fixes routed that change clean in its first attempt.
- A bare ``drt::check_drc`` reports false markers at the edges of its tiles (7 by 7 gcells counted from the grid origin, with a 2 um halo), where it loads a via pad without the wire that joins it. Such a marker moves when the gcell grid's origin moves, and a real one stays, so the wiring session must check again with the origin moved by a few micrometres before it calls an old net beside the change. Release 1.6's final database gave 62 such markers between old nets (Result-full ECO runs, section Markers between old nets).

Power grid
----------

Both rails share one grid: M1 and M2 follow-pin rails, M5 and M6 straps every 5.4 um over the logic and the macros' M4 pins, M7 straps of 0.544 um every 10.8 um, and an M8 and M9 mesh of 1.6 um straps every 10.8 um.
Signals keep M1 to M7, so M7 gives about 10% of its tracks to the supplies.

The block is fed at bumps on a 25 um grid, VDD and VSS alternating, so each rail has a bump every 35 um or so.
Each 16 um pad feeds its own rail's M9 straps at three points, which are the feed points given to sign-off.
We expect about 110 mW, 58 of it in the macros (5 mW per fold RAM and 9 mW per channel-response RAM), or about 2.3 W/mm2 over the 47,900 um2 core of the plan.
The bump pitch is half the 50 um that is common for such a mesh, to leave room for the higher power density against the 3% (21 mV) limit per rail.
The drop has not been analysed on this block yet.
