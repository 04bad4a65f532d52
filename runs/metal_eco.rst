Result-full ECO runs
====================

Release 1.6 is release 1.5 with ``STATUS[4]`` ``RESULT_FULL`` and ``ID`` revision 3, made in metal only from release 1.5's spare cells (Lishui-ACQ result-full ECO).
Run 33 developed it on run 32's release 1.5 database and signed it off there, and run 34b, a second clone, repeated its GDS.
Run 35, one clean ``make signoff`` of commit ``1b78367``, signed off both releases, and run 35b, a second clone of the same commit, repeated release 1.6's GDS.

Run 33: development on run 32's database
----------------------------------------

Run 33 used a copy of run 32's build folder as release 1.5, so ``make`` found release 1.5 up to date, checked its GDS against ``620cdf3e...`` and went on to the change.
Each step of the change ran by ``make``, the routing at 7 threads and the closing check and views at 1 or 2, and the first ECO sign-off ran with ``--record``, which wrote the ``lishui_acq-metal`` rows of runs/signoff.csv.
Once ``flow/spares.tcl`` had changed (its placement output stays the same byte for byte), ``make`` was given ``-o`` for release 1.5's final files, so that it did not rebuild release 1.5 in that folder.

The trace (``scripts/eco_trace.py``, about 20 s) matched 54 nets to the functions of the change and gave the truth tables of 210 small nets of the AHB inputs.
Its bad-input case, two gates changed in a copy of the netlist, lost the capture enable and failed the ``hrdata[4]`` and snapshot register checks.
The edit used 17 spares in clusters 14, 19, 28 and 35 and changed 32 nets, 15 of them new.

The first ECO sign-off of run 33 (``--record``) passed every check but routing, which found six corner-spacing markers between rerouted nets and old ones (``Corner Spacing/M3: _051312_ and net128 at 117.603 159.978 um`` and five more).
The router had not held the new wires to the corner spacing of the special nets' shapes.
Keep-out obstructions at the six markers, for a second routing, left the router at 3 to 5 violations after 50 iterations, so that was dropped.
The wiring session now checks design rules over the change's region with the router's checker, and an old net that a marker names beside a changed net stays regular in the next attempt.
The rebuilt stage needed three attempts, each run alone at 7 threads:

=======  =========  ================  ===============  ============  =====================
attempt  held nets  old nets regular  router's result  time, peak    markers on the change
=======  =========  ================  ===============  ============  =====================
1        92,761     0                 0 violations     1:49, 4.9 GB  6, naming 6 old nets
2        92,755     6                 0 violations     2:22, 5.0 GB  2, naming 2 old nets
3        92,753     8                 0 violations     2:25, 5.0 GB  none
=======  =========  ================  ===============  ============  =====================

The 62 markers between old nets alone in the change's region (34 end-of-line keep-out, 12 corner spacing, 10 metal spacing, 4 end-of-line spacing, 2 minimum width) are the same set on release 1.5's database, checked over the same box, and come from the checker's tiles (section Markers between old nets).
Of the 8 old nets, 6 kept their wiring line for line and the router moved 2 (``_000058_`` and ``net16314``), both on M1 to M4, so 34 nets were rerouted in all.

The closing check (``make eco-check`` on the change's folder) found nothing below zero:

=======  ===========  ==========  ==========
mode     corner       setup (ps)  hold (ps)
=======  ===========  ==========  ==========
func     SS           +53.5       +22.6
func     FF           +254.3      +7.7
shift    SS           +447.3      +22.6
shift    FF           +662.6      +7.7
capture  SS           +63.6       +22.6
capture  FF           +260.0      +7.7
=======  ===========  ==========  ==========

These are the flow's own extraction and timing, worst over the whole block, and no slew or capacitance limit was broken on the 32 changed nets.
The paths through the change (``flow/metal_paths.tcl``) had +223.7 ps of setup at SS, on the capture enable's copy to the snapshot registers, and +25.0 ps of hold at FF.

The GDS XOR with release 1.5 found differences on M1 to M4 and V1 to V3 only (``make metal-xor``):

======  ============  ===========
layer   GDS number    differences
======  ============  ===========
M1      19/0          66
V1      21/0          290
M2      20/0          2,642
V2      25/0          838
M3      30/0          1,581
V3      35/0          250
M4      40/0          373
======  ============  ===========

The other 36 layers of the stream, every layer below M1 among them, had no difference.
``scripts/metal_layers.sh`` passed on this report and failed, as it must, on ``tests/cases/metal_layers/m5_changed.txt``.
The LEF abstract was release 1.5's byte for byte, and a copy with one figure changed failed the comparison (``LEF UNCHANGED`` is printed only on a match).
The four timing models passed their comparison with the block's own timing.
The floorplan check on the change's database passed with its table of used spares (47 rows, 17 used and 855 free, reach unchanged at 38.0 um for gates and 37.6 um for clk_core flops).

runs/metal_change.png, drawn by ``make pictures`` in the change's folder, shows the changed region: the used spares by cluster, the new nets' wires on M2 to M4 by layer, the rerouted old nets of the change in grey and the old nets that the routing moved in cyan, with the region outlined on the whole die.
The committed picture is drawn from run 35's databases.
The moved nets are found rather than listed.
``flow/metal_moved.py`` compares the wiring of each old net beside the change in the final DEF with release 1.5's, path by path, and the picture draws those that differ.
On run 35 these were ``_000058_`` and ``net16314``:

::

    metal moved: _000058_ moved, 7 of 32 paths gone and 7 added
    metal moved: net16314 moved, 17 of 97 paths gone and 26 added
    metal moved: 2 of 8 old nets beside the change moved

Two trials before the edit's final form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first edit took ``haddr[11:4] == 0`` from the one net that carries it.
Its sign-off frozen check failed on M5, M6, V4 and V5: rerouting that net on M1 to M4 removed its old via stacks (``_052502_ (VIA45 gone from 129.516 159.804)``).
The edit now builds the decode from ``haddr[4]`` and ``haddr[11:5] == 0``, whose wires stay on M1 to M4, and takes every function from such a copy, and the frozen check then found M5 to M9 and V4 to V8 unchanged.

The second edit held the snapshot with the cluster's only AOI22.
The floorplan check, which measures reach kind by kind to free spares, then failed: ``free spares, gates (aoi) 44.3 um (at most 40)``.
The edit now picks clusters that keep one cell of each kind free and builds that hold from an AO22 and an inverter, one spare more.

Run 33's sign-off
~~~~~~~~~~~~~~~~~

With the routing in its final form, the sign-off of ``signoff/lishui_acq_metal.toml`` on run 33's database ended::

    SIGNOFF PASS lishui_acq-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record compared its 16 figures with the rows of runs/signoff.csv that the first ECO sign-off had written, and frozen gave ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34``.
scripts/signoff.sh runs both releases, so its project checks for release 1.6 were run one at a time with its commands on run 33's database, and all passed:

::

    PASS scan_shift (112 s): SCAN SHIFT PASS
    PASS reset_x (388 s): tests/reset_x/reset_x_tb.sv:148: $finish called at 597500 (1ps)
    PASS occ_capture (0 s): OCC PASS
    PASS clock_tree (534 s): CLOCK PASS
    PASS floorplan (28 s): floorplan check: all passed
    PASS gds_xor_rejects_added_shape (205 s)
    METAL LAYERS PASS: 7 of 43 layers changed, all within M1 to M4 and V1 to V3
    LEF UNCHANGED

The clock-tree report gave release 1.5's insertion and skew (hclk 27.0 ps against 27.1 ps), and the four timing models passed their comparison.

Cause of the corner-spacing markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router does check corner spacing between a new wire and a special net's shapes. In its source (stored versions, not the installed build's commit) it skips a pair only when both shapes are fixed, and the probe below shows the check working on the installed build.
The markers come from the held copy that ``flow/metal_route.tcl`` makes, which is not the old nets' true geometry:

- Each held box is created with shape type NONE, and the router turns such a special wire into a path with half a width of extension at each end, so every held M2 and M3 wire is 9 nm longer at both ends inside the router than in the database.
- The copy is made with the wire path iterator, which skips the wires' RECT patches, so the held copy has none of the old nets' patches.

The ASAP7 rule on M2 and M3 is a convex-corner spacing of 20 nm.
Five of attempt 1's six markers were old wire ends 18 nm beside and 0 to 3 nm past a new wire's end, which the lengthened copy turned into a 1 nm side-by-side overlap at 18 nm, legal by the metal spacing rule.
The sixth faced an old patch that the copy lacked.
A single-threaded probe on the installed OpenROAD showed both effects on a small case: an M3 wire 18 nm and 3 nm diagonal to a held box drew a corner-spacing marker when the box was STRIPE or the net regular, and none when the box was NONE.

A trial on run 33's edited database, outside the flow and at 1 thread, created the held boxes as STRIPE (which the router takes with no extension) and copied the 153,175 RECT patches from the wire decoder.
The held copy then matched the DEF's wiring net by net and layer by layer (207,544 areas and 953,552 vias), and the first attempt ended clean:

========================  ======================================  ================
attempt 1                 release 1.6's flow (run 33, 7 threads)  trial (1 thread)
========================  ======================================  ================
router's violations       142, 8, 2, 0                            137, 5, 1, 0
markers on the change     6 (corner spacing, M2 and M3)           0
old nets left regular     6, then 2 more                          0
markers between old nets  62                                      the same 62
routing session           1:49, 4.9 GB                            6:14, 4.2 GB
========================  ======================================  ================

Release 1.6 keeps its flow, so that its sign-off and its repeated GDS stand; the trial's timing, extraction and sign-off were not run.
The held copy's fix is for the next metal-only change, which would then reroute only the nets of its gate map.

Markers between old nets
~~~~~~~~~~~~~~~~~~~~~~~~

The 62 markers between old nets alone are not violations of the layout.
The router's checker, run bare, cuts the die into tiles of 7 by 7 gcells (3.99 um) from the gcell grid's origin, whatever box it is given, and loads each object whose bounding box reaches a tile grown by 2 um.
A via's M3 pad reaches 14 nm from its centre and an M3 wire only 9 nm, so on a track 2.010 to 2.014 um (or 1.976 to 1.980 um) past a tile's edge the pads are loaded without the wire that joins them.
The loose pads then give same-net spacing, end-of-line and minimum-width markers, and corner spacing where the patch that fixes a corner is left out.
Sign-off's routing check leaves such markers out, as ``signoff help layout``, section routing, says, and its routing rules passed with 0 violations on both releases.

Two sessions at 2 threads checked the whole die of each release's final database with the database's gcell grid and with the grid's origin moved by 1.995 um in x and y:

===========  ==========================  ============================  ===============
database     own grid, die / change box  moved grid, die / change box  found with both
===========  ==========================  ============================  ===============
release 1.5  263 / 62                    1,137 / 302                   0
release 1.6  263 / 62                    1,140 / 305                   0
===========  ==========================  ============================  ===============

With the database's grid the 62 in the box are the set of the wiring session's reports, and with the grid moved they all vanish and others appear at the new tile edges.
262 of 263 lie within 28 nm of a grown tile's edge, and the M3 ones repeat every 23.94 um, six tiles or 665 M3 pitches.
A small case with one M3 run copied at 14 offsets from a tile edge gave the markers only at those offsets.
The rest of the 201 markers outside the box was checked by position and by the moved grid only, not one by one.

With the moved grid, 4 such markers fall on a changed net of release 1.6 (``spare_cell_35_bus_flop_0_qn``).
On the database's own grid none does, but a later change whose wire lies at a tile edge would see false markers on its own nets, and the wiring session would then route again up to six times and stop.

Runs 34 and 34b
---------------

Both are fresh clones of commit ``59e0476`` with no thread count given, so at the Makefile's 7.
Run 34b ran ``make metal-layout``: it rebuilt release 1.5 with run 32's ``synth.v``, ``final.def`` and GDS byte for byte (``final.gds: OK`` against ``620cdf3e...``), and then the change, whose routing took the same three attempts with the same markers as run 33's.
``scripts/repro_compare.sh`` on the release 1.6 folders of runs 33 and 34b:

::

    FAIL synth.v: sha256 b97eb283.../c8e643b1...
    PASS final.def: sha256 7fdc3b9abf88e627bb1d8093d3d4556a0ffc9f4ebc845e94a83df26b390d4e61
    PASS final.gds: sha256 864f80b4d5311ac64da4e996225aaa72eb097e88cd1746bb2bf403a60a735162
    PASS gds xor: xor PASS: 0 differences over 43 layers

The two syntheses of the patched RTL differ only in Yosys's ``src`` attributes, which carry the path of the patched copy (run 33's build folder is a link elsewhere); with those removed they are the same, and the layout does not read them.

Run 34 ran ``make signoff`` and was stopped during release 1.5's detailed routing, because it could not end within the session.

Runs 35 and 35b
---------------

Run 35 is one ``make signoff`` of commit ``1b78367`` from a fresh clone, with no thread count and no ``RECORD`` given, the locked limits beside it and an empty HOME.
The commits after ``59e0476`` change records only, so its flow is run 33's.
It took 2 h 34 min (17:35 to 20:09 UTC) beside run 35b and ended with exit status 0.
``make`` rebuilt release 1.5, checked it against the released checksum (``final.gds: OK``), and made release 1.6 in three routing attempts with the markers of run 33 (6, 2, then none on the change, 62 between old nets alone each time), which took 1:36, 1:59 and 2:04 at a peak of 5.0 GB.
The XOR with release 1.5 found the same seven layers with the same counts as run 33, and scripts/signoff.sh then ran both sign-offs side by side and every project check:

::

    PASS lishui_acq signoff (2358 s): SIGNOFF PASS lishui_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS lishui_acq-metal signoff (2395 s): SIGNOFF PASS lishui_acq-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS lishui_acq scan_shift (93 s): SCAN SHIFT PASS
    PASS lishui_acq-metal scan_shift (96 s): SCAN SHIFT PASS
    PASS lishui_acq reset_x (259 s): tests/reset_x/reset_x_tb.sv:148: $finish called at 597500 (1ps)
    PASS lishui_acq occ_capture (0 s): OCC PASS
    PASS lishui_acq-metal reset_x (250 s): tests/reset_x/reset_x_tb.sv:148: $finish called at 597500 (1ps)
    PASS lishui_acq-metal occ_capture (0 s): OCC PASS
    PASS lishui_acq clock_tree (162 s): CLOCK PASS
    PASS lishui_acq floorplan (15 s): floorplan check: all passed
    PASS lishui_acq-metal clock_tree (160 s): CLOCK PASS
    PASS lishui_acq-metal floorplan (15 s): floorplan check: all passed
    PASS lishui_acq gds_xor_rejects_added_shape (141 s): rm build/lishui_acq/gds_xor_fault/doctored.gds
    PASS lishui_acq-metal gds_xor_rejects_added_shape (139 s): rm build/lishui_acq_metal/gds_xor_fault/doctored.gds
    PASS lishui_acq-metal mask_layers (0 s): METAL LAYERS PASS: 7 of 43 layers changed, all within M1 to M4 and V1 to V3
    PASS lishui_acq-metal lef_unchanged (0 s): LEF UNCHANGED: 4d7c1a984c1f4cd4
    16 passed, 0 failed

In both sign-offs the record check compared every figure with runs/signoff.csv and passed, and the figures of the two reports are those of run 32 and run 33 exactly.
Frozen gave 0 cells added, removed, moved or resized and 34 nets rerouted, and equivalence again paired the two spare flops with no entry.
The eight timing models, four of each release, passed their comparison within 5 ps.

Run 35b ran ``make metal-layout`` from a second fresh clone of ``1b78367`` at another path and ended in 1 h 23 min.
``scripts/repro_compare.sh`` passed on both releases' folders of runs 35 and 35b: release 1.6's ``synth.v``, ``final.def`` and GDS (``864f80b4...``) were the same byte for byte, with no XOR difference (run record "A build that every clone repeats", section Two clones of release 1.6's commit).
