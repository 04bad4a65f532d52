First routed block
==================

Run 11 routed the tree database of run 10 on M2 to M7, added fillers and streamed the GDS.
It is the first complete build of the block, and the whole sign-off run below judged it.

Global routing
--------------

Global routing gave no overflow on any layer, with 18% of the routing resources in use::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              986303        318916           32.33%             0 /  0 /  0
    M3             1305660        439476           33.66%             0 /  0 /  0
    M4             1008223        112869           11.19%             0 /  0 /  0
    M5             1144637        128430           11.22%             0 /  0 /  0
    M6              891091        124438           13.96%             0 /  0 /  0
    M7              900074         20030            2.23%             0 /  0 /  0

The first attempt read the functional constraints without marking the tree as built, so the port budgets counted from an ideal clock and the result port missed by 280 ps (``res_data[1]``).
The route stage now sets ``clock_tree_built`` before it reads them, as the tree stage does.
Repair on global-route parasitics then added 1,243 hold buffers and left setup at -71.5 ps (TNS -2,264 ps) in the flow's own timing.
The worst paths are those of the tree's long leaf wires described in the run record "Scan stitching and clock trees", section "Long leaf wires in the clk_core tree".

Detailed routing
----------------

Detailed routing took 39 minutes on 8 threads and 37 GB at its peak, and ended with no violations::

    [INFO DRT-0199]   Number of violations = 23737.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2454.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 663076 um.
    Total number of vias = 990115.

The finishing stage first stopped because fillers were given for one Vt only (``DPL-0050 No fillers found for LVTN``), and now gives the fillers of all three.
It placed 599,245 fillers.

=========================  ===========================
figure                     run 11
=========================  ===========================
cells (no taps or fill)    101,893
standard-cell area         14,209 um2
SLVT share                 9.2% (9,333 cells)
hold buffers               9,555
clock-tree cells           1,045
utilization                59.27%
wire length                663,076 um
router violations          0
=========================  ===========================

The floorplan check fails on the routed database on utilization alone (59.27% against the 55% to 58.5% it accepts at placement).
The hold buffers bring most of the growth from 57.3% at placement.
The scan shift simulation passes on the routed netlist in all 16 chains, with the chain list that the tree stage wrote.

What was run and what was not
-----------------------------

The tree, route and finishing stages of run 10 and run 11 are those of commit 8ae41a6.
The database they start from differs from what that commit builds in three ways.
Its placement (run 7) still had 14 unloaded buffers in front of SI pins, which placement now removes.
Its scan port buffers had brackets in their names, which a one-off odb script renamed in the final database before sign-off (run record "Whole sign-off runs", section Run 12); the stitching stage now gives the new names itself.
And the functional constraints gave the scan ports no budget yet, so the flow never repaired their hold.
The stages were run one by one, the finishing stage and the GDS by hand with the Makefile's commands, not as one ``make signoff`` from a clean checkout, and no rebuild of the changed placement has been routed.
