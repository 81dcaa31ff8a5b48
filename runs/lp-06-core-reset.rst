.. ----------------------------------------------------------------------
.. lp-06-core-reset.rst    Low-power top again, error flags kept
.. ----------------------------------------------------------------------

==============================================================
Run lp-06: the low-power top laid out again, flags kept
==============================================================

Every grade's top is synthesized from the RTL with the patches of
``eco/saturated``, so the mend that keeps the error flags over a core
reset (run eco-02 gives the cause) changes the low-power base's top. It
was laid out again by the same stages as run lp-04, ``make
GRADE=1g6_lp tile-finish``, at commit 0d7f707, and metal revision 2 was
made again on it by ``make GRADE=1g6_lp metal``. The partition is
unchanged: its GDS is ``16bc1225`` as in release 1.4, and its whole
sign-off passed again (SIGNOFF PASS, 29 checks).

1. Layout
=========

The top's netlist came out of synthesis with 9,085 cells against 9,088.
The flow's timer read +14.7 ps of setup at the slow corner and +9.0 ps
of hold at the fast corner after routing, with no router violation. The
revision's taps were found in the new netlist by the same stage, its
difference mapped onto the spares, and the stage listed 35 nets before
routing, as on release 1.4's base, so the revision's goal of 35 nets
stands. The router left no violation on the revision.

2. Sign-off
===========

Both runs passed with ``--record`` (``runs/signoff/lgt_tile_1g6_lp.txt``
and ``lgt_tile_1g6_lp_metal.txt``). The metal revision's first run was
stopped and run again, because its bench sources had been written before
the bench patch of the core-reset sweeps was applied.

==============================  =================  =================
Figure                          lp-04 / lp-05      lp-06
==============================  =================  =================
Base, verdict                   PASS (29)          PASS (29)
Revision, verdict               PASS (31)          PASS (31)
Power, typical, workload        221.595 mW         221.053 mW
Top's own cells                 13.439 mW          12.897 mW
Setup, slow (base, revision)    +20.7, +20.4 ps    +19.8, +19.8 ps
Hold, fast (base, revision)     +9.7, +9.4 ps      +8.7, +8.7 ps
Static drop                     1.716%             1.716%
Cells placed at the top         16,491             15,855
Cell area at the top            2,577 um2          2,523 um2
SLVT share at the top           7.0%               6.2%
Revision: cells added,          0, 0, 0, 0; 35     0, 0, 0, 0; 35
removed, moved, resized; nets
==============================  =================  =================

The power limit of 221.7 mW holds with 0.65 mW to spare. The top's own
clock network takes 2.339 mW against 2.561 mW, and the top placed 636
fewer cells. The partitions are counted at their run's 26.020 mW each.

3. Not run
==========

The own checks of this layout, the hand-off set and its read-back ran in
the release run (run release-1.5). The tile's DRC windows were drawn by
the sign-off runs alone.
