Power and area of release 1.6
=============================

Release 1.7 rebuilds the block from its RTL and must come down to 104 mW on the workload and to a die of at most 55,000 um2 at 56% utilization.
Before changing anything we split release 1.6's signed-off power and area by class, by unit and by kind of cell, to see where that has to come from.
Every figure here is from run 35, the ``make signoff`` that signed off release 1.6.
The inputs are that run's release 1.6 database (``build/lishui_acq_metal/final.odb``) and its sign-off power report of the workload at TT (``instances.tsv`` in ``build/signoff/lishui_acq-metal/power/``, with ``report.json`` and the activity that sign-off annotated).

scripts/power_area.tcl gives every cell of the database its unit (``cell_units`` of flow/units.tcl), its kind and whether it is on a clock network.
scripts/power_area.py joins that list with sign-off's power of each instance and prints the tables, and runs/power_area_1_6.txt is its whole output.
With run 35's build folder as ``build``, the two steps are::

    DATABASE=build/lishui_acq_metal/final.odb CELLS=build/power_area/cells_1_6.tsv \
      openroad -no_splash -no_init -threads 4 -exit scripts/power_area.tcl
    SIGNOFF=build/signoff/lishui_acq-metal
    CELLS=build/power_area/cells_1_6.tsv POWER=$SIGNOFF/power/instances.tsv REPORT=$SIGNOFF/report.json \
      LIMITS=signoff/lishui_acq.limits.toml MACRO_LIBS="$SIGNOFF/power/macro0.lib $SIGNOFF/power/macro1.lib" \
      ACTIVITY=$SIGNOFF/activity/activity.tcl RUN="release 1.6, run 35" scripts/power_area.py > runs/power_area_1_6.txt

The Tcl step takes about a minute and a half and reported::

    clock network cells 897
    hold muxes 2631
    named cells 16895
    cells written to build/power_area/cells_1_6.tsv, 222 not reached by the walk

Power by class
--------------

Of the 115.62 mW, 58.00 mW is the specification's stated macro power, which sign-off adds to the Liberty figures (5 mW per ``fakeram_256x128`` and 9 mW per ``fakeram7_256x256``).
The other 57.62 mW is Liberty power, and half of it is the macros' own.

===============  ========  =========  =======  ======
run 35 (mW)      internal  switching  leakage  total
===============  ========  =========  =======  ======
clock tree       2.02      3.01       0.01     5.04
clock gates      0.61      1.10       0.02     1.73
sequential       11.62     1.23       0.04     12.89
combinational    3.76      4.69       0.09     8.55
macros, Liberty  26.97     1.16       1.29     29.42
macros, stated                                 58.00
block            44.98     11.19      1.45     115.62
===============  ========  =========  =======  ======

Our clock class is every cell on a path from a clock port to a register or macro clock pin, the clock gates included.
Each cell carries the switching power of the net that it drives, so the clock nets sit in the clock class.
Sign-off's clock class (6.77 mW) is our clock tree and clock gates together, and its sequential class is the registers.
Its combinational class is everything else, fill and taps included, and its macro class (87.42 mW) is the Liberty and the stated parts together.
All four agree with report.json within 0.001 mW, and so do the internal, switching and leakage totals, which leave out the stated part.
Our clock network has 8 cells more than sign-off's clock group (889 cells in its ``clocks.log``).
These are the ``clk_scan`` buffers and the three scan clock gates, which carry no clock in the functional mode and draw 0.0005 mW of leakage.

The macros
----------

The RAM Liberty that sign-off read has the platform's power groups, the same for both macros.
It charges 1.345 pJ on each rising and each falling edge of ``clk``, with no ``when`` condition, so the energy is spent on every clock edge whatever ``ce_in`` and ``we_in`` are.
The only ``when`` conditions in either file are on ``wd_in`` (``we_in`` and its inverse, both 0.013 pJ).
At 1 GHz this is 2.690 mW per macro and 26.90 mW for the ten, which confirms the figure of about 1.3 pJ per edge and 27 mW.

On the workload every macro ``clk`` pin toggles 2.000 times per ns, so no macro clock is ever stopped, while ``ce_in`` is high 52.5% of the time on each fold bank and 26.9% on each channel-response macro.
Spread evenly over the cycles, 14.16 mW of the 26.90 mW is spent in cycles with ``ce_in`` low.
The Liberty figures rest on the platform's abstract RAM model, so they are estimates.

============================================  ==========  =========  ==============  =========  ==================  =======  ======  ======
run 35 (mW)                                   ce_in high  clk edges  with ce_in low  data pins  switching, leakage  Liberty  stated  total
============================================  ==========  =========  ==============  =========  ==================  =======  ======  ======
``g_chresp[0].u_chresp_ram.u_macro``          26.9%       2.690      1.967           0.003      0.176               2.868    9.000   11.868
``g_chresp[1].u_chresp_ram.u_macro``          26.9%       2.690      1.967           0.003      0.207               2.900    9.000   11.900
``g_fold[0].u_fold.g_bank[0].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.271               2.970    5.000   7.970
``g_fold[0].u_fold.g_bank[1].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.245               2.943    5.000   7.943
``g_fold[1].u_fold.g_bank[0].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.204               2.902    5.000   7.902
``g_fold[1].u_fold.g_bank[1].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.321               3.019    5.000   8.019
``g_fold[2].u_fold.g_bank[0].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.161               2.859    5.000   7.859
``g_fold[2].u_fold.g_bank[1].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.355               3.053    5.000   8.053
``g_fold[3].u_fold.g_bank[0].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.163               2.861    5.000   7.861
``g_fold[3].u_fold.g_bank[1].u_ram.u_macro``  52.5%       2.690      1.278           0.008      0.345               3.043    5.000   8.043
ten macros                                                26.900     14.156          0.070      2.448               29.418   58.000  87.418
============================================  ==========  =========  ==============  =========  ==================  =======  ======  ======

The data pins column is the rest of the internal power, and the switching column is the read data nets that each macro drives.
The leakage is the Liberty's 0.129 mW per macro.

Power by unit
-------------

The units are those of ``cell_units``, with the tree builders' cells split into the clock tree and the scan-enable and port buffers, and the spare cells apart.
The stated macro power is not in this table.

=====================  =====  ===========  =============  ===========  ======  =====  =====
run 35 (mW)            flops  clock gates  clock buffers  other cells  macros  total  share
=====================  =====  ===========  =============  ===========  ======  =====  =====
ingest                 0.74   0.00         0.00           0.44         0.00    1.17   2.0%
trim                   0.16   0.00         0.00           0.08         0.00    0.25   0.4%
fold                   3.05   0.00         0.00           2.32         23.65   29.03  50.4%
correlator             5.24   0.97         0.00           3.52         0.00    9.72   16.9%
channel-response RAMs  0.00   0.00         0.00           0.00         5.77    5.77   10.0%
estimator              2.14   0.59         0.00           1.78         0.00    4.51   7.8%
combiner and detector  0.60   0.17         0.00           0.32         0.00    1.09   1.9%
registers              0.84   0.00         0.00           0.02         0.00    0.85   1.5%
clocking and test      0.02   0.00         0.01           0.00         0.00    0.04   0.1%
clock tree             0.00   0.00         5.03           0.00         0.00    5.03   8.7%
scan and port buffers  0.00   0.00         0.00           0.00         0.00    0.00   0.0%
spares                 0.00   0.00         0.00           0.11         0.00    0.11   0.2%
not reached            0.00   0.00         0.00           0.08         0.00    0.08   0.1%
block                  12.78  1.73         5.04           8.65         29.42   57.62  100%
=====================  =====  ===========  =============  ===========  ======  =====  =====

The largest items are the macros' clock edges (26.90 mW), the 15,237 ``SDFHx1`` flops (12.88 mW, of which 11.62 mW is internal power) and the clock tree (5.04 mW, with 2.87 mW in its 316 ``BUFx6f`` leaf buffers).
Next come the 439 ``ICGx5`` clock gates (1.73 mW) and the 9,415 ``XNOR2x2`` cells (1.10 mW).
The correlator has the most flops (5,348) and the most flop power.
Release 1.7 needs 11.6 mW less, which is 20% of the 57.62 mW of Liberty power, since the stated 58 mW cannot change.

Area by unit and kind
---------------------

The kinds are taken in this order, and the first that matches wins: macros, taps, spares, clock gates, other clock-network cells (clock tree), flops, hold buffers, hold muxes, arithmetic (XOR, XNOR, MAJ, FA and HA cells), buffers and inverters, and the rest (other logic).
A hold mux drives a flop's D and reads that flop's QN, directly or through one inverter.
Hold buffers are the cells that ``repair_timing -hold`` names ``holdN`` and the ECO stages' ``eco_hold_buffer_`` and ``eco_repair_*_hold_`` cells.

=====================  ======  ==========  ==========  ===========  =======  ============  ==========  ===========  ======  =====  =======  =======
run 35 (um2)           flops   hold muxes  arithmetic  other logic  buffers  hold buffers  clock tree  clock gates  spares  taps   macros   total
=====================  ======  ==========  ==========  ===========  =======  ============  ==========  ===========  ======  =====  =======  =======
ingest                 340.1   75.6        3.2         182.0        40.4     24.9          0.0         0.0          0.0     0.0    0.0      666.1
trim                   35.4    0.1         3.4         38.8         1.7      0.4           0.0         0.0          0.0     0.0    0.0      79.8
fold                   769.1   98.4        200.1       364.0        139.6    151.3         0.0         0.0          0.0     0.0    11235.8  12958.3
correlator             1949.3  30.0        591.0       1024.2       244.0    201.9         0.0         61.3         0.0     0.0    0.0      4101.6
channel-response RAMs  0.0     0.0         0.0         0.0          0.0      0.0           0.0         0.0          0.0     0.0    5586.0   5586.0
estimator              950.6   28.8        764.9       1102.5       131.6    9.0           0.0         38.5         0.0     0.0    0.0      3025.8
combiner and detector  1056.7  21.9        1161.0      655.9        122.5    9.0           0.0         41.1         0.0     0.0    0.0      3068.1
registers              414.8   49.6        0.0         264.0        37.5     1.7           0.0         0.0          0.0     0.0    0.0      767.6
clocking and test      8.0     0.2         0.0         4.1          10.5     0.1           0.4         1.7          0.0     0.0    0.0      24.9
clock tree             0.0     0.0         0.0         0.0          0.0      0.0           80.7        0.0          0.0     0.0    0.0      80.7
scan and port buffers  0.0     0.0         0.0         0.0          109.7    0.0           0.0         0.0          0.0     0.0    0.0      109.7
spares                 0.0     0.0         0.0         0.0          0.0      0.0           0.0         0.0          104.0   0.0    0.0      104.0
not reached            0.0     0.0         0.0         0.2          14.7     5.3           0.0         0.0          0.0     0.0    0.0      20.3
taps                   0.0     0.0         0.0         0.0          0.0      0.0           0.0         0.0          0.0     250.9  0.0      250.9
block                  5523.9  304.5       2723.7      3635.7       852.2    403.5         81.1        142.5        104.0   250.9  16821.8  30843.9
=====================  ======  ==========  ==========  ===========  =======  ============  ==========  ===========  ======  =====  =======  =======

Of the 13,771 um2 of standard cells, flops take 40%, and arithmetic and other logic take another 46%.
The hold muxes and hold buffers together are 708 um2, which is less than the area to recover below.

Hold muxes and hold buffers
---------------------------

=====================  ======  ==========  ==========  ============  ==========
run 35                 flops   hold muxes  area (um2)  hold buffers  area (um2)
=====================  ======  ==========  ==========  ============  ==========
ingest                 933     674         75.6        342           24.9
trim                   97      1           0.1         5             0.4
fold                   2,110   870         98.4        2,075         151.3
correlator             5,348   255         30.0        2,769         201.9
estimator              2,608   221         28.8        123           9.0
combiner and detector  2,899   160         21.9        123           9.0
registers              1,138   448         49.6        24            1.7
clocking and test      24      2           0.2         1             0.1
not reached            0       0           0.0         73            5.3
block                  15,157  2,631       304.5       5,535         403.5
=====================  ======  ==========  ==========  ============  ==========

Most hold muxes are ``AOI21x1`` (1,434 cells) and ``OA21x2`` (650 cells).
In the fold, 667 of the 870 hold muxes are in ``u_fold_ctrl``, and in the correlator 2,576 of the 2,769 hold buffers are in ``u_corr_seq``.
The 92 spare flops are counted with the spares, not here.

Die content
-----------

A 55,000 um2 die with release 1.6's aspect (1.586) and the 2.16 um margin on each side has a core of 52,938 um2, and at 56% that holds 29,645 um2 of cells.
With the same macros and the same tap density, 12,583 um2 is left for standard cells, so release 1.7 must recover 1,188 um2 (8.6%) of release 1.6's 13,771 um2.
We have not rounded the outline to rows and sites, which will take a little more.

====================  =================  =================
run 35                release 1.6        55,000 um2 die
====================  =================  =================
die (um)              301.536 x 190.080  295.381 x 186.200
core (um)             297.216 x 185.760  291.061 x 181.880
core area (um2)       55,210.8           52,938.2
macros (um2)          16,821.8           16,821.8
taps (um2)            250.9              240.6
standard cells (um2)  13,771.2           12,583.0
utilization           55.87%             56.00%
====================  =================  =================

The utilization counts standard cells, taps and macros over the core, which gives sign-off's 55.866% for release 1.6, and the standard-cell area equals sign-off's ``cell_area_um2``.

Measures
--------

The table lists what we can change, with the saving we expect from the figures above and from the activity of each unit over a fold (run record "Unit activity over a fold").
Power savings are Liberty power at TT on the workload, and the stated 58 mW of the macros stays.
The release needs 11.6 mW and about 1,190 um2 of standard cells, a little more once the outline is rounded to rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 28 40 10 10 12

   * - measure
     - basis
     - power (mW)
     - area (um2)
     - taken
   * - a stopped clock for each SRAM, enabled one cycle ahead
     - 2.69 mW of clock energy per macro, with fold banks accessed in 52.5% of cycles, channel-response RAMs in 26.9%
     - about 14
     - about +4
     - yes
   * - clock gates in place of hold muxes on clk_core register groups (fold control, sequencer, estimator, detector)
     - 667 hold muxes in fold control, whose active set loads once a fold, and 255, 221 and 160 in the correlator, estimator and detector
     - about 1
     - about 120
     - yes
   * - hold repair with a delay cell (HB4xp67) in place of BUFx2
     - 5,535 hold buffers (403.5 um2), mostly in front of the SRAMs' write data pins
     - small
     - about 200
     - yes
   * - area-oriented mapping
     - the synthesis of release 1.6's RTL with the platform's area script is 403.6 um2 smaller
     - small
     - about 400
     - if the period holds
   * - finer windows inside existing gates (estimator data, sequencer merge register, correlator outside its gates)
     - the estimator's registers change in 6,254 of 12,914 clocked cycles, the 512-bit merge register follows the detector's reads, the correlator idles 4,016 cycles
     - about 1
     - none
     - where measured
   * - clock gates on the ADC FIFO (clk_adc) and the register file (hclk)
     - 674 and 448 hold muxes, but the clk_adc and hclk trees clone no gates yet
     - about 0.8
     - about 120
     - not yet
   * - operand isolation of the estimator and detector multipliers
     - operands change in 5,201 cycles for 5,140 used results, and in 1,084 for 1,080
     - none
     - none
     - no
   * - quiet SRAM address and write data
     - 0.013 pJ per data-pin toggle, 0.07 mW in all
     - under 0.1
     - none
     - only where free

The stopped SRAM clocks alone about cover the power goal.
The area goal needs every area measure in the table, because the hold muxes on clk_core are only about 120 um2 and the flops (5,524 um2) stay as they are.

What was not checked
--------------------

The hold-mux rule is structural. A cell that drives D and reads its own flop's QN counts whatever its function, and a hold path through a buffer or through SI is not counted.
The 222 cells that the walk of ``cell_units`` did not reach (73 hold buffers, 136 ``placeN`` buffers and a few others) stand in the row "not reached".
The split of the macro clock energy by ``ce_in`` takes the time that ``ce_in`` is high from sign-off's activity and assumes nothing about which cycles those are.
We ran the scripts on run 35's release 1.6 database and power report only. Nothing was rebuilt, and sign-off was not run.
The script stops when the power report and the database do not list the same cells, and it did so on a power report cut to its first 100,000 lines (``425 cells have no power, for example hold22219``).
