A build that every clone repeats
================================

Run 27's release 1.3 was equivalent to run 24's but not the same layout, so a released GDS could not be rebuilt exactly from its tag.
We looked for the cause in synthesis first, since run 27's placement pictures and LEF abstract matched run 24's byte for byte while its routing did not.

Cause
-----

Two fresh clones of commit ``de65b98`` at different paths (``repro/a`` and ``repro/bb_longer``), each synthesized with ``make synth THREADS=4``, gave netlists of the same size that differ from line 497,886 on.
A second synthesis in the first clone, at the same path, differed from its own first run in the same place, so the path is not the cause.
Sorted, the three netlists have the same lines, and read as cells they have the same 89,705 cells with the same connections.
Only 2,496 instance numbers are dealt to other cells, all of them ``BUFx2_ASAP7_75t_L`` between two kept prefix nets of the fold adders (``_148818_`` to ``_151330_``)::

    _148818_  A g_fold[3].u_fold.g_sum[5].generate_prefix[16]  Y ...generate_prefix[31]    (first run)
    _148818_  A g_fold[3].u_fold.g_sum[6].generate_prefix[0]   Y ...generate_prefix[15]    (second run)

These are the 2,513 buffers of Yosys's ``insbuf``, the last step of the flow's synthesis script, which buffers every connection between two named wires.
It numbers them in the order of the module's connection list, and the passes before it build that list in an order that changes from one run to the next.
The floorplan removes these buffers again, so the layout gets the same cells, but the stages after it read the netlist in another order. We did not trace how that order reached run 27's routing.

Fix
---

``flow/synth_order.py`` takes the highest-numbered cells of the synthesized netlist, which must all be the smallest buffer, and deals their numbers out again in the order of the wires they join (output, then input).
The synthesis rule writes ``synth.v`` through it, and it stops the build if it finds no such buffers.
On the three netlists above it gave one file, sha256 ``82aa2ed7...``.

The GDS stream-out stamps every library and structure with the time of writing.
The GDS rule now streams to a scratch file and writes ``final.gds`` from it again with KLayout, without the stamps (``flow/gds_release.py``), and writes its sha256 beside it (``final.gds.sha256``).
Written twice from run 27's GDS the stripped files had one checksum, and ``flow/gds_xor.drc`` found no difference from the stamped one over all 43 layers (2.5 minutes).
Its fault case, ``make gds-xor-fault``, adds one M1 rectangle to a copy, and the check must report exactly that one difference; on run 27's GDS it did::

    xor FAIL: 1 differences over 43 layers
    layer 19/0: 1 differences

``scripts/repro_compare.sh`` compares two build folders: ``synth.v``, ``final.def`` and ``final.gds`` byte for byte and the GDS shapes by XOR.
Run on the first clone's original netlist against its second synthesis it failed, as it should::

    FAIL synth.v: sha256 9e0659cb.../bc2df8e1...

Clones of the fixed flow
------------------------

Two fresh clones of the fixed synthesis (commit ``b53f286``, at ``det/x`` and ``det/yy_other_path``), built with ``make cts THREADS=3``, gave byte-identical ``synth.v``, floorplan, scan, grid, placed and clock-tree databases.
Their routing was stopped by the kernel's out-of-memory killer while other routing jobs ran beside them, so they did not reach the GDS.

Two clones of release 1.5's first build
---------------------------------------

Run 29 (``make signoff THREADS=7 RECORD=1`` at ``/var/cache/lishui_acq/run29/src``) and run 29b (``make gds THREADS=7`` at ``/var/cache/lishui_acq/run29b_second_clone/src``) are fresh clones of commit ``b4d243b``, started together.
Every database up to the clock tree was byte for byte the same in both, and ``scripts/repro_compare.sh`` passed on their build folders::

    PASS synth.v: sha256 dced024180e80993c28b872b3874b36cb44a5f310aec1c56b0d208c159293d0a
    PASS final.def: sha256 ac6e54038c7fb0282f1b96f1dcffa59b5790fef47778ecb35087f40686d2f206
    PASS final.gds: sha256 3cd9808f2d6bf6240e203790fb0c712840caf3b26e7388919df28afbddb6da80
    PASS gds xor: xor PASS: 0 differences over 43 layers
    4 passed, 0 failed

The global-routing database ``8_grt.odb`` was the only file of the two builds that differed, by 56 bytes in 98.9 MB, while the DEF, the Verilog and the routing guides written from it were the same, and so were the routed and final databases that follow it.
The 56 bytes are four times the 14 characters by which the two clone paths differ, but the cause was not traced.
Run 29's GDS is not a release, because its clock tree missed the insertion limit (run record "Whole sign-off runs", section Release 1.5).

Two clones of run 31's commit
-----------------------------

Run 31b is a second fresh clone of commit ``2c7224e`` at ``/var/cache/lishui_acq/run31b_second_clone/src``, built to the clock tree beside run 31 and then to the GDS (``THREADS=7``, as run 31).
Its synthesized netlist, placed and clock-tree databases were run 31's byte for byte, and the comparison of the two build folders passed::

    PASS synth.v: sha256 dced024180e80993c28b872b3874b36cb44a5f310aec1c56b0d208c159293d0a
    PASS final.def: sha256 1986bd7d790dcfadee0feb6743949123bcf39e458bff1bb48e50d95b6c50b4ed
    PASS final.gds: sha256 7074a99e3c02ecb82bc03ba5bb294bec2fa946ae0571694247fb2dd253d84d30
    PASS gds xor: xor PASS: 0 differences over 43 layers
    4 passed, 0 failed

The synthesized netlist is the same as run 29's, since the later commits change no synthesis input.
Run 31 is not a release either, because its sign-off failed on two shift hold endpoints (run record "Whole sign-off runs", section Release 1.5).

Two clones of release 1.5's commit
----------------------------------

Run 32b is a second fresh clone of commit ``316563e`` at ``/var/cache/lishui_acq/run32b/src``, built with ``make gds THREADS=7`` beside run 32 (at ``/var/cache/lishui_acq/run32/src``, ``make signoff THREADS=7 RECORD=1``), both started at 08:41 UTC.
``scripts/repro_compare.sh`` on the two build folders passed::

    PASS synth.v: sha256 dced024180e80993c28b872b3874b36cb44a5f310aec1c56b0d208c159293d0a
    PASS final.def: sha256 19bba47c74f247276537746a044ba6bdb83dfa6b923942a79e9f713a52a290a2
    PASS final.gds: sha256 620cdf3e37a73603fac0d18bd9603d7388599f521286a097859b14589ecbbf79
    PASS gds xor: xor PASS: 0 differences over 43 layers
    4 passed, 0 failed

The synthesized netlist is run 31's again, since commit ``316563e`` changes only the hold repair after the tree.
Run 32 signed off (run record "Whole sign-off runs", section Release 1.5), so this GDS is release 1.5's.

Two clones of release 1.6's commit
----------------------------------

Run 35 (``make signoff`` at ``/var/cache/lishui_acq/run35/src``) and run 35b (``make metal-layout`` at ``/var/cache/lishui_acq/run35b/src``) are fresh clones of commit ``1b78367``, started together with no thread count given, so at the Makefile's 7.
Both rebuilt release 1.5 to its released GDS and then made release 1.6 with the same three routing attempts.
``scripts/repro_compare.sh`` passed on their release 1.6 folders::

    PASS synth.v: sha256 b97eb2836460e2b7fa43c7186f98585a4fcff2b36a158f371318022885801776
    PASS final.def: sha256 7fdc3b9abf88e627bb1d8093d3d4556a0ffc9f4ebc845e94a83df26b390d4e61
    PASS final.gds: sha256 864f80b4d5311ac64da4e996225aaa72eb097e88cd1746bb2bf403a60a735162
    PASS gds xor: xor PASS: 0 differences over 43 layers
    4 passed, 0 failed

and on their release 1.5 folders, with run 32's ``synth.v`` (``dced0241...``), ``final.def`` (``19bba47c...``) and GDS (``620cdf3e...``), 4 passed, 0 failed.
The synthesis of the patched RTL carries Yosys ``src`` attributes with the path from the flow's folder to the patched copy (``../build/lishui_acq_metal/src/rtl/...``), so it repeats wherever ``build`` is linked as ``../build``, as in runs 34b, 35 and 35b.
Run 33's build was linked by an absolute path, which gave ``../../var/cache/...`` in those attributes and the one difference in ``synth.v`` between runs 33 and 34b.
Run 35 signed off both releases (run record "Result-full ECO runs", section Runs 35 and 35b), so this GDS is release 1.6's.
