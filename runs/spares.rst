Spare cells and the kept outline
================================

This build is the RTL of commit de65b98 (release 1.3's, without the antenna enable mask) through placement and the clock tree, with the outline held at release 1.3's figures and the spare cells added after global placement.
It was run with ``make synth place THREADS=4`` and ``make cts THREADS=4``, and the floorplan check was run on the placed and clock-tree databases.

The floorplan now reports instead of sizing::

    content: cells 12616 um2 synthesized, 13878 um2 expected placed, macros 16822 um2
    core 297.216 x 185.760 um, die 301.536 x 190.080 um, expected utilization 55.95%
    utilization 53.77% (cells 12616, taps 251, macros 16822 um2 over 55211 um2 of core)

The first placement put the ``clk_adc`` spare flops into band 0-1, because the script took the ingest band from the centre of the domain's registers, which placement spreads from the ingest band into band 0-1 (16 flops in eight clusters instead of eight in four).
The check's counts caught it::

    FAIL spare_counts   812 spares in 36 clusters, 98.6 um2 flop_clk_adc 16 of 8

The ingest band is now the band at the ``adc_valid`` pin, and the register file's cluster stands at the centre of the ``hclk`` registers rather than of every ``u_regs`` cell.
The second placement passed every verdict of the check, and so did its clock-tree database::

    PASS spare_counts   804 spares in 36 clusters, 95.7 um2
    PASS spare_cells    0 faults
    PASS spare_reach    gates 36.0 um (at most 40), flop_clk_core 35.6 um (at most 40), flop_clk_adc 81.3 um (at most 90), flop_hclk 116.1 um (at most 125)
    PASS chains         15213 of 15213 scan flops on 16 chains, lengths 980 980 980 980 980 980 981 980 980 980 980 980 980 981 900 591

All 84 spare flops got a leaf of their domain's tree, 69 of them on a leaf shared with design registers.
The tree has 30 more ``clk_core`` leaf buffers than in run 27 and 5 more ``clk_adc`` write-side leaves.

=================================  =======  ==========
figure                             run 27   this build
=================================  =======  ==========
placed cells                       84,910   85,723
placed cell area (um2)             13,047   13,144
placed clk_core WNS at SS (ps)     +74.5    +74.5
utilization, placed                54.55%   54.73%
utilization, clock tree            55.49%   55.63%
worst setup slack after tree (ps)  +64.0    +50.1
worst hold slack after tree (ps)   +5.0     +5.0
clk_core leaf buffers              206      236
clock cells placed                 820      863
global route wirelength (um)       824,649  826,984
global route overflow              0        0
hold buffers in routing            1,738    1,808
worst setup slack, global (ps)     +28.1    +12.6
worst hold slack, global (ps)      +10.0    +10.0
utilization after routing repair   55.74%   55.88%
=================================  =======  ==========

Run 27's last utilization is its routed one, since detailed routing adds no cell.
Spread over the 16 chains after the tree, the spare flops sit 72 on chains 0 to 13, 8 on chain 14 and 4 on chain 15, and the scan shift simulation of the placed netlist passed on all 16 chains.
The early sign-off of the placed database passed its five groups (lock, placement, constrained, exceptions, sdc).

``make outline-fault`` floorplanned a core one 0.432 um column wider, and the check rejected it on its outline and pins::

    FAIL outline        die 0 0 301968 190080, core 2160 2160 299808 187920 (dbu), kept die {0 0 301536 190080} core {2160 2160 299376 187920}
    FAIL pins           276 signal pins against 276 kept, moved or missing: clk_core clk_scan {haddr[0]} {haddr[1]} {haddr[2]} {haddr[3]}, added:

The check also passed on the database after global routing and its repair (``8_grt.odb``).
That build's detailed routing was stopped before it ended, so it has no DRC count or routed check; the release 1.5 builds below have them.
Not run on that build: sign-off and CI as a whole.

On the measured bands (run 29)
------------------------------

With the bands of release 1.5 (run record "Placed timing at the slow corner", section "Band widths from the measured units (runs 28a to 28c)") the four rows of clusters left a logic cell 42.7 um from the nearest cluster, over the check's 40 um, on an integration placement at four threads with the RTL's mask.
The grid now has five rows, which makes 39 clusters and 872 cells (104.0 um2), and an integration placement of what became commit ``b4d243b`` passed at 37.9 um (eight threads).
Run 29 built that commit through routing, and the floorplan check on its final database gave::

    PASS utilization    55.87% of 55211 um2, accepted from 55.7% to 56.3%
    PASS chains         15237 of 15237 scan flops on 16 chains, lengths 981 981 982 981 982 981 982 981 981 982 981 982 981 982 902 595
    PASS spare_counts   872 spares in 39 clusters, 104.0 um2
    PASS spare_cells    0 faults
    PASS spare_reach    gates 38.1 um (at most 40), flop_clk_core 36.4 um (at most 40), flop_clk_adc 66.5 um (at most 90), flop_hclk 95.4 um (at most 125)

What each stage did to the spares, read from run 29's final database:

- Placement made them after global placement, tied their inputs, connected the supplies and fixed them. All 780 gates and ties are still dont_touch at the end.
- Stitching put the 92 spare flops on the chains of their domains, and the scan shift simulation of the routed netlist passed on all 16 chains.
- The clock tree gave them 45 leaves. 58 of them share a leaf with design registers.
- Hold repair in shift put a buffer in front of the SI pin of 4 spare flops, as it does for other flops.
- Sign-off's equivalence and RTL checks passed with the spare flops in and no entry for them, and so did LVS, the power grid and DRC.
