Lishui-ACQ scan and clock control
=================================

The block has full scan with synchronous resets, in 16 chains of one clock domain each.
Each fast clock (``clk_core`` and ``clk_adc``) enters through its own on-chip clock controller (``acq_occ``), placed beside its clock pin, and ``hclk`` enters through a test mux (``acq_clock_mux``).
In scan shift all three give ``clk_scan``.
In at-speed capture exactly one domain captures, chosen by ``test_occ_sel``: a fast domain gets a launch and capture pair of full-rate pulses, and the ``hclk`` domain captures on ``clk_scan``.

Modes
-----

=========  ===========  =========  ==========================  ==========================  ====================
mode       test_mode    scan_en    clk_core flops              clk_adc flops               hclk flops
=========  ===========  =========  ==========================  ==========================  ====================
func       0            0          ``clk_core``                ``clk_adc``                 ``hclk``
shift      1            1          ``clk_scan``                ``clk_scan``                ``clk_scan``
capture    1            0          two ``clk_core`` pulses     two ``clk_adc`` pulses      ``clk_scan``
                                   for code 01                 for code 10                 for code 00
=========  ===========  =========  ==========================  ==========================  ====================

In functional mode ``clk_scan`` is held low.
In both test modes ``clk_core`` and ``clk_adc`` must keep running at their full rates, because each controller synchronizes ``scan_en`` into its own fast clock and makes the capture pulses from it.
``hclk`` reaches no flop in test mode and may stop.

==================  ======================  =============================================================
``test_occ_sel``    capturing domain        clocks in capture
==================  ======================  =============================================================
00                  ``hclk``                ``clk_scan`` pulses reach the hclk flops only
01                  ``clk_core``            exactly two ``clk_core`` pulses, nothing on the other domains
10                  ``clk_adc``             exactly two ``clk_adc`` pulses, nothing on the other domains
11                  none                    no clock reaches any flop
==================  ======================  =============================================================

Scan chains
-----------

After synthesis the flops are swapped for ASAP7 ``SDFH`` scan flops, and placement stitches them into the chains.
In shift every chain runs on ``clk_scan``, and every functional clock gate is held open by its SE pin, which is tied to ``scan_en``.
The flops of both clock controllers stay off the chains, because a scanned controller flop would stop the controller from passing ``clk_scan`` in shift.
The test mux has no flops, and no chain ends on the first stage of a synchronizer.

The lengths below are those of the placement of commit ``3156907`` (``make place``).
The clock-tree stage reorders each chain but keeps its flops, so the lengths hold in the final database unless the netlist changes, and the chain description written from that database (see below) is the reference.

=====  ============  ======  ===============  ================  ===================================  ============================
chain  domain        flops   scan input       scan output       clock in shift                       clock in capture
=====  ============  ======  ===============  ================  ===================================  ============================
0      ``clk_core``  879     ``scan_in[0]``   ``scan_out[0]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
1      ``clk_core``  879     ``scan_in[1]``   ``scan_out[1]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
2      ``clk_core``  879     ``scan_in[2]``   ``scan_out[2]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
3      ``clk_core``  879     ``scan_in[3]``   ``scan_out[3]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
4      ``clk_core``  879     ``scan_in[4]``   ``scan_out[4]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
5      ``clk_core``  879     ``scan_in[5]``   ``scan_out[5]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
6      ``clk_core``  879     ``scan_in[6]``   ``scan_out[6]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
7      ``clk_core``  879     ``scan_in[7]``   ``scan_out[7]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
8      ``clk_core``  879     ``scan_in[8]``   ``scan_out[8]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
9      ``clk_core``  879     ``scan_in[9]``   ``scan_out[9]``   ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
10     ``clk_core``  879     ``scan_in[10]``  ``scan_out[10]``  ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
11     ``clk_core``  879     ``scan_in[11]``  ``scan_out[11]``  ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
12     ``clk_core``  879     ``scan_in[12]``  ``scan_out[12]``  ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
13     ``clk_core``  879     ``scan_in[13]``  ``scan_out[13]``  ``clk_scan`` through ``u_occ_core``  two ``clk_core`` pulses (01)
14     ``clk_adc``   891     ``scan_in[14]``  ``scan_out[14]``  ``clk_scan`` through ``u_occ_adc``   two ``clk_adc`` pulses (10)
15     ``hclk``      587     ``scan_in[15]``  ``scan_out[15]``  ``clk_scan`` through the test mux    ``clk_scan`` (00)
=====  ============  ======  ===============  ================  ===================================  ============================

In functional mode each chain's flops run on their own domain's clock.
The 13,784 scan flops are all on a chain, and the core flops are shared evenly over chains 0 to 13.

``SDFH`` has only an inverting output, so every flop on a chain inverts the data that it passes on.
A bit driven on ``scan_in`` is stored unchanged in flop 1, inverted in flop 2, and so on, and the bit stored in flop p of a chain of n flops leaves on ``scan_out`` n - p shift edges later, inverted n - p + 1 times.
So a chain of odd length, which every chain is at the lengths above, gives the complement of the pattern shifted in.
The port buffers and the hold buffers on the chains do not invert.

Shift
-----

The tester sets ``test_mode`` to 1 and ``test_occ_sel`` to the pattern's code, and holds both through the whole pattern.
With ``scan_en`` high, each rising edge of ``clk_scan`` (100 MHz, 50% duty) shifts every chain by one flop.
The scan ports are timed against ``clk_scan`` with 4 ns outside the block: ``scan_in`` may change up to 4 ns after a rising edge at the pin, and ``scan_out`` is valid from 4 ns before the next rising edge, so the tester strobes it in that window.
Each chain needs as many shift cycles as it has flops to load or unload, so a full load takes 891 cycles (8.91 us) at the lengths above, set by chain 14.

Capture
-------

A capture runs as follows:

1. Shift the pattern in with ``scan_en`` high.
2. After the last shift edge, hold ``clk_scan`` low and drop ``scan_en``.
3. For 01 or 10, keep ``clk_scan`` low. The selected controller gives its two pulses by itself.
   For 00, give one capture pulse on ``clk_scan`` with ``scan_en`` low.
4. Raise ``scan_en`` while ``clk_scan`` is low and shift the result out, which also shifts the next pattern in.

The first fast pulse comes four to five fast periods after ``scan_en`` falls at the controller: three synchronizer flops, one cycle for the window register, and the gate's own latch.
That is 4.0 to 5.0 ns for ``clk_core`` and 8.0 to 10.0 ns for ``clk_adc``.
So ``scan_en`` must reach every SE pin and clock gate within four ``clk_core`` periods of reaching the controller, and the capture constraints bound those paths below that figure.
The second pulse ends at most six and a half fast periods after the fall (13 ns for ``clk_adc``), so the tester keeps ``scan_en`` low for at least 14 ns.
Since ``scan_en`` changes while ``clk_scan`` is low, the ``clk_scan`` gates switch between pulses, and a change while ``clk_scan`` is high only takes effect at its falling edge.

The two fast pulses are a launch and a capture one fast period apart, so capture tests every path inside the selected domain at speed.
Paths between domains are not tested at speed, since only one domain captures in a pattern.

Clock controller
----------------

Each controller joins two gated clocks in one OR cell.
The fast clock passes through an integrated clock gate whose test enable is ``~test_mode``, so in functional mode it is always open.
``clk_scan`` passes through a second gate that is open only in shift (``test_mode`` and ``scan_en`` both high).
Both gates latch their enable while their clock is low, so an enable change never cuts a pulse short, and since the two gates are never open together the OR output has no runt pulse at either switch.

In test mode the fast gate opens only for the capture window.
``scan_en`` crosses into the fast domain through three plain flops.
Once the synchronized value is low, a three-bit window register fills with ones, and the gate enable is high while bit 0 is set and bit 2 is not.
That is exactly two rising edges of the fast clock, after which the gate stays closed until ``scan_en`` has been high again for three fast cycles.
The gate enable also requires ``test_occ_sel`` to match the controller's own code (01 for ``clk_core``, 10 for ``clk_adc``).

The ``hclk`` test mux has the same form.
Its ``hclk`` gate is open in functional mode only, and its ``clk_scan`` gate is open in test mode while ``scan_en`` is high or ``test_occ_sel`` is 00.

=================  ============================  ==============================================
instance           cell                          function
=================  ============================  ==============================================
``u_fast_gate``    ``ICGx2_ASAP7_75t_SL``        fast clock gate (``acq_clock_gate``)
``u_scan_gate``    ``ICGx2_ASAP7_75t_SL``        ``clk_scan`` gate (``acq_clock_gate``)
``u_clock_or``     ``OR2x4_ASAP7_75t_SL``        output OR, drives the clock tree root
``u_func_gate``    ``ICGx2_ASAP7_75t_SL``        ``hclk`` gate in the test mux
=================  ============================  ==============================================

The clock path through a controller or the mux is one clock gate and one OR, both SLVT and instantiated by name so that synthesis keeps them.
At the slow corner with 40 ps input slew the two cells take about 25 ps and 30 to 50 ps, depending on the load of the trunk to the tree root, which is part of the 350 ps insertion budget.

Capture simulation
------------------

``tests/occ/run.sh`` simulates one capture through each code with Icarus in four-state mode.
It uses the RTL of both controllers and of the test mux, with zero-delay models of the clock gate and the OR cell (latch on the low clock phase, ``GCLK = CLK & latch``), so it shows the logical sequence and not the cell delays, which static timing covers.
The clocks run at their real rates (1.000 GHz, 499.2 MHz, 200 MHz and 100 MHz) with unrelated phases.

The run first checks functional mode, where every output must follow its own clock.
Then, for each of 00, 01 and 10, it shifts four ``clk_scan`` cycles, drops ``scan_en``, waits 40 ns and gives one ``clk_scan`` pulse.
That last pulse is the capture pulse for 00 and shows for 01 and 10 that ``clk_scan`` is gated off.
It counts the pulses on each output and measures their widths and spacing.
A run passes only with four shift pulses on every output, exactly two full-rate pulses on the selected fast domain, none on the others, ``clk_scan`` pulses on the hclk output only for 00, no pulse narrower than half the period of the output's own clock, and no X or Z on any output after the first shift cycle.
It ends with ``OCC PASS`` or ``OCC FAIL``.
CI runs it on every landing, and ``make signoff`` runs it as its ``occ_capture`` check.

The figures below come from ``bash tests/occ/run.sh`` at commit ``3156907``, which passed.

=======  ===========  ==========  ======  ===========================  ============  ===================
code     clk_core     clk_adc     hclk    first pulse after scan_en    spacing       narrowest pulse
=======  ===========  ==========  ======  ===========================  ============  ===================
00       0            0           1       ``-``                        ``-``         5.000 ns
01       2            0           0       4.500 ns                     1.000 ns      0.500 ns
10       0            2           0       8.862 ns                     2.003 ns      1.002 ns
=======  ===========  ==========  ======  ===========================  ============  ===================

The excerpt below, from the same run, covers the last shift cycle and the capture for 01, one line for each time step in which a signal changes.
The last shift pulse reaches all three outputs, ``scan_en`` falls at 226 ns, and ``core_clock`` then gives two 0.5 ns pulses 1 ns apart with nothing in between.
``clk_scan`` is pulsed again at 266 ns and reaches no output::

      time (ns)  clk_scan  scan_en  core_clock  adc_clock  bus_clock
        214.000         1        1           1          1          1
        219.000         0        1           0          0          0
        226.000         0        0           0          0          0
        230.500         0        0           1          0          0
        231.000         0        0           0          0          0
        231.500         0        0           1          0          0
        232.000         0        0           0          0          0
        266.000         1        0           0          0          0
        271.000         0        0           0          0          0

To see that the check can fail, ``tests/faults/occ_third_pulse.patch`` widens the capture window by one bit, so each fast controller gives three pulses.
Applied with ``patch -p1`` to a copy of the tree, it makes the run report 3 pulses for 01 and 10 and end with ``OCC FAIL``.
CI applies it on every landing and passes only if the run fails.

Chain description
-----------------

``make chains`` writes ``build/lishui_acq/chains.txt`` from the final database with ``scripts/chains.tcl``, and ``make signoff`` makes it too.
The script traces each chain back from its ``scan_out`` port to its ``scan_in`` port through the port and hold buffers.
It finds each flop's domain by following its clock pin back through the tree and the clock gates to a clock port, and it stops with an error on a cell other than a buffer or scan flop on a chain, on an empty chain or on a chain that mixes domains.

After a comment line, each chain has a header line with its number, domain, length and ports, followed by one line per flop with its position, instance name and cell.
Position 1 is the flop next to ``scan_in``.
The first lines for chain 0 at placement read::

    chain 0 domain clk_core length 879 scan_in scan_in[0] scan_out scan_out[0]
      1 u_regs.config_pending[54]$_DFFE_PP_ SDFHx1_ASAP7_75t_L
      2 u_fold_ctrl.active[54]$_DFFE_PP_ SDFHx1_ASAP7_75t_L
      3 u_regs.config_pending[118]$_DFFE_PP_ SDFHx1_ASAP7_75t_L

Instance names are those of the final netlist, without escapes.
The order changes with every placement and clock tree, so the file is generated for each build and not kept in the repository.

The result-full flag is an RTL register since release 1.7 (``u_detect.spare_valid`` on ``clk_core`` and its status copy in ``u_regs`` on ``hclk``), so it is stitched like every other flop, and the test patterns are generated from each release's own netlist.

Shift simulation
----------------

``tests/scan/run.sh`` shifts a pseudo-random pattern through all 16 chains of a netlist at once, in four-state Icarus with cell models that Yosys makes from the kit's Liberty and our own model of the clock gate.
It holds ``test_mode`` and ``scan_en`` high and runs all three functional clocks, so that both controllers' synchronizers settle, and shifts at 100 MHz for the longest chain plus 256 cycles.
For each chain it finds the delay at which ``scan_out`` repeats ``scan_in`` and checks it against the chain's listed length and parity, with no known value before that delay and no X after it.
It ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.
CI runs it on the placed netlist, and ``make signoff`` on the routed one with the chain list written after the tree.
To see that it can fail, ``tests/scan/fault.sh`` bypasses most of chain 5 in a copy of the netlist (``tests/faults/scan_chain_bypass.tsv``), and the run must then fail on chain 5 alone.
The simulation has no delays, so hold and skew in shift are left to static timing.
