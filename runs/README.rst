Runs
====

Each row is a run of the flow that decided something.
WNS and TNS are clk_core setup at SS with 5% OCV and 30 ps uncertainty, with ideal clocks before the clock tree.
Hold is the worst hold slack at FF, also with ideal clocks and before any hold repair, until run 5.
From the clock tree on (stage cts and later), WNS, TNS and hold are the worst over every clock at both corners with propagated clocks, after repair, from the flow's own timing.
Overflow and DRC are blank until routing runs. DRC is the router's violation count in run 11 and the judged markers of sign-off's deck from run 12 on.
The sign-off rows (12 on) give setup and hold from sign-off's own extraction and timing, worst over modes and corners, and TNS is the total of the functional misses at SS.

===  =========  =======  =======  ========  ========  =========  ========  ===  ==========  =======
run  commit     columns  stage    WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)  cells
===  =========  =======  =======  ========  ========  =========  ========  ===  ==========  =======
1    (tree)     13       synth                                                  28,686      91,259
2    (tree)     13       place    -51.8     -493      -17.2                     13,528      93,782
3    ca099d8    13       place    -63.7     -686      -17.3                     13,522      93,850
4    65bbeaa    12       place    -2.6      -5.5      -17.2                     13,125      90,330
5    0e788b4    12       place    -0.52                                         13,135      90,418
6    (tree)     12       cts      -15.9     -27       +10.1
7    8a2635e    12       place    -3.39     -14.4     -17.2                     13,183      90,855
8    (tree)     12       cts
9    (tree)     12       cts      -41.9     -778      +5.0
10   (tree)     12       cts      -41.9     -777      +5.0
11   (tree)     12       route    -71.5     -2,264    +8.7       0         0    14,209      101,893
12   (tree)     12       signoff  -54.6     -1,280    -211                 0    14,209      101,893
13   (tree)     12       signoff  -54.6     -1,280    -211                 0    14,209      101,893
14   8ae41a6    12       signoff  -54.6     -1,280    -46.8                0    14,209      101,893
15   (tree)     12       signoff  -54.6     -1,280    -46.8                0    14,209      101,893
16   8ae41a6    12       signoff  -52.4     -1,188    -4.2       0         0    14,218      101,992
17   8438916    12       place    -77.3     -970      -17.3                     13,252      91,602
17   8438916    12       cts      -92.8     -2,529    +5.0
17   3e0aab0    12       route    -116.7    -6,723    +9.7       0         0    14,189      101,577
17   fa8f98c    12       signoff  -91.8     -3,611    -8.2       0         0    14,189      101,577
18   1abc770    12       place    -67.7     -431      -16.9                     13,123      90,072
18b  3156907    12       place    -65.3     -478      -17.1                     13,120      90,040
19   c90c40f    12       place    +112.7    0         -16.4                     12,902      84,199
20   bd2b7d5    12       signoff  -204.6    -10,840   -30.5      0         256  13,447      89,572
21   7413d79    12       signoff  +60.0     0         -3.4       0         0    13,504      89,207
21e  169dff5    12       eco      +60.3     0         +2.8                 0    13,515      89,307
22   736c1c2    12       signoff  +52.7     0         +6.6       0         0    13,617      90,857
23   74d665c    12       signoff  +52.8     0         +7.4       0         0    13,617      90,857
24   e13c125    12       signoff  +34.4     0         +5.7       0         0    13,702      91,540
24e  a1a3674    12       signoff  +36.4     0         +5.7       0         0    13,743      91,945
27   ac6e761    12       signoff  +37.5     0         +5.0       0         0    13,702      91,540
27e  ac6e761    12       signoff  +36.3     0         +5.5       0         0    13,743      91,945
28a  d48d6bc    12       place    +1.4      0         -16.8                     13,669      88,133
28b  (tree)     12       place    +18.0     0         -16.0                     13,027      84,748
28c  9d81370    12       place    +87.1     0         -17.3                     13,019      84,677
29   b4d243b    12       signoff  +35.7     0         +2.8       0         0    13,771      91,877
30   284b6b2    12       signoff  +30.5     0         +4.8       0         0    13,769      91,850
31   2c7224e    12       signoff  +43.2     0         -14.8      0         0    13,768      91,762
32   316563e    12       signoff  +43.2     0         +7.7       0         0    13,771      91,809
33   (tree)     12       eco      +43.3     0         +7.7       0         6    13,771      91,809
33   59e0476    12       eco      +43.3     0         +7.7       0         0    13,771      91,809
35   1b78367    12       signoff  +43.2     0         +7.7       0         0    13,771      91,809
35e  1b78367    12       eco      +43.3     0         +7.7       0         0    13,771      91,809
36   a5c3518    12       place    +85.8     0         -16.9                     13,129      85,464
36   fcdda37    12       cts      +22.2     0         +5.0
37a  e9e9e41    12       place    +55.6     0         -17.2                     13,122      85,434
37b  e9e9e41    12       place    +102.6    0         -17.3                     12,818      86,695
37   0128a77    12       signoff  +47.7     0         +2.5       0         0    13,329      90,215
39   c7878b3    12       signoff  +33.1     0         +4.2       0         0    13,332      89,919
41   12cf5b2    12       signoff  +70.4     0         +6.9       0         0    13,432      90,217
41e  99b8f3a    12       eco      +71.9     0         +7.8       0         0    13,433      90,226
36a  (tree)     12       place    +73.8     0         -15.6                     13,118      85,354
===  =========  =======  =======  ========  ========  =========  ========  ===  ==========  =======

Run 33 is release 1.6's ECO on a copy of run 32's build. Its first row is its first ECO sign-off, whose routing check found 6 markers, and its second the sign-off after the routing stage was fixed (commit ``59e0476``).
Run 35 is one ``make signoff`` of commit ``1b78367`` from a fresh clone with no thread count and no ``RECORD`` given. It rebuilt release 1.5 (row 35) and made release 1.6 on it (row 35e), each sign-off ended SIGNOFF PASS with the record check comparing against runs/signoff.csv, and all 16 project checks passed: it is release 1.6. Run 35b built the same commit's release 1.6 with ``make metal-layout`` from a second clone and matched it byte for byte.
Runs 37a and 37b synthesized and placed one RTL with the speed and the area script of the platform, in build folders of the working tree at commit ``e9e9e41``. Run 37 is ``make route THREADS=8`` of commit ``0128a77`` from a fresh clone, taken to GDS and signed off by hand in the same clone; run 39 is ``make signoff THREADS=7 RECORD=1`` of commit ``c7878b3``, which stopped at the timing models' comparison and was signed off by hand (run record "Release 1.7 runs"). Their sign-off rows take setup at SS and hold at FF from sign-off's report.
Run 41 is the layout of the result port's and the pending set's mends in one fresh clone: the flow from synthesis on commit ``dcbc17c``, a first sign-off on ``12cf5b2`` (row 41), which failed electrical on 3 pins of one scan net, and the ECO stage with the release sign-off on ``99b8f3a`` (row 41e), each step rebuilding only what its inputs' content required (run record "Release 1.7 runs", section Run 41).
Run 40's build was lost with its machine before its result was read.
Run 36 places release 1.6's RTL in the outline that the floorplan now sizes from its content, and run 36a places it in the smaller outline that a die of 55,000 um2 allows. Run 36b tries the clock tree with three macros gated by hand on run 36's placement and has no row.

Each run of the table is described in one run record:

=====================================================  ===============================
run record                                             runs
=====================================================  ===============================
First synthesis and the number of correlator columns   1
Placed timing at the slow corner                       2 to 4, 18b and 19
Scan stitching and clock trees                         5 to 10
First routed block                                     11
Whole sign-off runs                                    12 to 18, 20 to 24 and 27
ECO stage on the routed block                          21e
Antenna enable ECO runs                                24e, 26 and 27e
Band widths from the measured units                    28a to 28c
Whole sign-off runs, section Release 1.5               29 to 31
A build that every clone repeats                       29b
Spare cells and the kept outline                       29
Result-full ECO runs                                   33 to 35
Power and area of release 1.6                          35 (its reports, read again)
Unit activity over a fold                              none (RTL simulation of the workload)
Outline of release 1.7 from the content                36 to 36b
Release 1.7 runs                                       37, 37a, 37b and 39 to 41
=====================================================  ===============================

Area is that of the standard cells without taps, except in run 1, where it is the synthesis report's area with the macros.
A commit of "(tree)" means the working tree of the commit above it with the stage's scripts still changing; each record says what changed.
Run 4 ran on the RTL, flow and functional constraints that commit 65bbeaa holds, two of whose RTL edits were committed after the run unchanged.
Runs 1 and 2 were made on the working tree of commit 76b99b3 while its units were still changing, with the clock controllers' enables held by a flow setting in place of the later RTL fix.

Run 17 is one ``make signoff`` whose checkout moved from commit 8438916 to fa8f98c while it ran; each row names the commit whose scripts that stage ran (run record "Whole sign-off runs", section Run 17).
Run 18 placed commit 1abc770's RTL on four threads; the same RTL as run 17 placed on four threads gave run 17's worst slack (-77.3 ps) exactly.

Runs 22b and 22c repeated sign-off on run 22's build with later sign-off configurations, and the rtl check ran alone on it too (run record "Whole sign-off runs", sections Run 22b and Run 22c).
Run 23 is the same flow as run 22 from a fresh clone of a later commit that changes no flow input, and run 23b repeated its sign-off with four parallel checks (run record "Whole sign-off runs", section Run 23).
The rtl check's search was measured on run 23's build, alone and in a whole sign-off at ``-j 8`` (``whole_j8``), and on the scan databases of three synthesis variants (run record "Whole sign-off runs", section The rtl check's search and register names).
Run 24 is the first clean ``make signoff`` that ended SIGNOFF PASS, with every register keeping its RTL name through synthesis (section Run 24 of the same record).

The function checks are recorded in the run record "Function checks and mutants".
The hand-off views written from run 20's routed database are recorded in the run record "Hand-off views and IR-drop maps", and later runs build their views in their own ``make signoff``.
The placement and clock-tree pictures of run 24 are described there too.
The trials of the routed ECO stage on the databases of runs 20 and 21 are in the run record "ECO stage on the routed block".
Run 21e is that stage on run 21's routed block, with the fillers and GDS built from its result and only sign-off's layout and timing checks run on them.
Run 24e is the antenna enable ECO on a copy of run 24's build, signed off as lishui_acq-eco, and is described in the run record "Antenna enable ECO runs". Its table row gives the ECO's own sign-off.
Run 26 rebuilt release 1.3 and the ECO from a fresh clone whose commit moved while it ran, and stopped before its sign-off began; it has no row.
Run 27 is one ``make signoff THREADS=8 RECORD=1`` of commit ac6e761 from a fresh clone, with the locked limits beside it and an empty HOME. It built release 1.3 (row 27) and then the ECO on that database (row 27e), and signed off both: each ended SIGNOFF PASS, and all 12 project checks passed (run record "Antenna enable ECO runs", section Run 27).
Run 29 is one ``make signoff THREADS=7 RECORD=1`` of commit b4d243b from a fresh clone, the first build of release 1.5. It stopped at the timing-model comparison, and its row gives the sign-off that was then run by hand on its final database, which passed every check but the record and the project's clock-tree report. Run 29b built the same commit to GDS from a second clone at another path, and matched it byte for byte.
Run 30 continued run 29's build from the clock-tree stage with commit 284b6b2's fix of the clock controller's place. Its sign-off and every check of scripts/signoff.sh passed, and its timing models failed their comparison on ``res_valid`` and ``hrdata[0]`` (run record "Whole sign-off runs", section Release 1.5).
Run 31 is one ``make signoff THREADS=7 RECORD=1`` of commit 2c7224e from a fresh clone. Its timing models passed their comparison, and its sign-off failed on two shift hold endpoints behind ``scan_in[1]`` (-14.8 ps at FF).
Run 32 is one ``make signoff THREADS=7 RECORD=1`` of commit 316563e from a fresh clone, which gives the paths from the scan inputs 55 ps of hold margin in the test-mode repair after the tree. Its timing models passed their comparison, its sign-off ended SIGNOFF PASS, and all 7 checks of scripts/signoff.sh passed: it is release 1.5. Run 32b built the same commit to GDS from a second clone at another path, and matched it byte for byte.
