ECO stage on the routed block
=============================

An ECO stage between detailed routing and the fillers was added in commit e03f860 and taken out of the flow again in commit fa8f98c.
It extracted the routed block with OpenRCX and the platform's rules, timed it on that extraction at both corners and repaired the failing paths.
On the routed database of run 16 the timing gave exactly sign-off's figures::

    tns max -1187.88
    wns max -52.39
    worst slack min -4.18

Sign-off reported -0.052387 ns and -0.004184 ns on the same database.

Trials
------

A full repair was tried first, with sizing, buffering and hold buffers, followed by an incremental global and detailed route of the changed nets.
The resizer could not build new wires from the global routes of a routed database::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cophase.u_cordic.step\[1\]$_SDFF_PN0_/QN'
      and net '_004030_' at grid (233985, 130245): found route to 1 pins, expected 2

This happened again after a fresh global route. Without an incremental global-routing session, every cell swap crashed in ``grt::GlobalRouter::addDirtyNet``.
With the session open and the resizer put back on placement estimates under the extraction, the repair ran.
It took setup from -52.4 ps to -39.9 ps with 21 resized cells, and hold from -4.2 ps to +5.1 ps with 67 buffers.
Detailed routing of the 357 changed nets then ended in thousands of ``checkConnectivity break`` errors and a crash.

The stage therefore made Vt swaps only, since the three Vts of a cell share one layout.
After the repair it checked that each cell kept its place, its orientation and its function, and stopped otherwise.
A copy of the stage that also allowed sizing (``-sequence "vt_swap,sizeup"``) stopped there, as it should::

    Error: eco_sizeup.tcl, 66 _099392_ changed from NOR2x1_ASAP7_75t_SL to NOR2x2_ASAP7_75t_SL

On run 16's database, 29 swaps took TNS from -1.19 ns to -1.16 ns and left the worst slack as it was, since every cell on the CORDIC path was already SLVT.

In run 17 the stage swapped 319 cells (setup -91.8 ps to -90.5 ps, TNS -3.61 ns to -3.32 ns in its own timing), and sign-off then failed on the wiring::

    FAIL  parasitics   fail SS: 640 of 103178 loaded nets have no or partial parasitics (unrouted or open?):
                       _000228_, _000303_, _002301_, _002601_, _002602_ and 635 more
    FAIL  drc          fail rule/V1.M2.EN.2: 29133 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none

The ECO database had 640 signal nets without wires, against none in the routed database before it, and those five nets had lost theirs.
The global-routing session that the swaps need removes the wires of every net that it marks as changed, which is each net on a swapped cell.
The stage was taken out, and sign-off run 17 was repeated on the routed database with the fillers placed directly on it.
A working ECO on this block needs the changed nets routed again, which is the open part (the incremental detailed route above).
