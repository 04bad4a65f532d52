ECO stage on the routed block
=============================

The ECO stage (``flow/eco.tcl``) sits between detailed routing and the fillers.
It extracts the routed block with OpenRCX and the platform's rules, times it on that extraction at both corners and swaps cells between Vts on the failing setup paths.
Its first use was on the routed database of run 16, where the timing gave exactly sign-off's figures::

    tns max -1187.88
    wns max -52.39
    worst slack min -4.18

Sign-off reported -0.052387 ns and -0.004184 ns on the same database.

What the stage may change
-------------------------

A full repair was tried first, with sizing, buffering and hold buffers, followed by an incremental global and detailed route of the changed nets.
The resizer could not build new wires from the global routes of a routed database::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cophase.u_cordic.step\[1\]$_SDFF_PN0_/QN'
      and net '_004030_' at grid (233985, 130245): found route to 1 pins, expected 2

This happened again after a fresh global route. Without an incremental global-routing session, every cell swap crashed in ``grt::GlobalRouter::addDirtyNet``.
With the session open and the resizer put back on placement estimates under the extraction, the repair ran.
It took setup from -52.4 ps to -39.9 ps with 21 resized cells, and hold from -4.2 ps to +5.1 ps with 67 buffers.
Detailed routing of the 357 changed nets then ended in thousands of ``checkConnectivity break`` errors and a crash.

The stage therefore makes Vt swaps only.
The three Vts of a cell share one layout, so every wire stays valid and nothing is routed again.
After the repair the stage checks that each cell kept its place, its orientation and its function, and stops otherwise.
A copy of the stage that also allowed sizing (``-sequence "vt_swap,sizeup"``) stopped there, as it should::

    Error: eco_sizeup.tcl, 66 _099392_ changed from NOR2x1_ASAP7_75t_SL to NOR2x2_ASAP7_75t_SL

On run 16's database, 29 swaps took TNS from -1.19 ns to -1.16 ns and left the worst slack as it was, since every cell on the CORDIC path was already SLVT.
Hold misses and paths that are already SLVT need an incremental route that works on this block, which is still open.
