.. ----------------------------------------------------------------------
.. release-1.5.rst    Release run of 1.5 and 1.1.1 from a clean clone
.. ----------------------------------------------------------------------

=====================================
Run release-1.5: releases 1.5, 1.1.1
=====================================

Commit 4923e1d was cloned into an empty folder with an empty build folder
and built by ``make signoff``, whose two chains ran side by side: the
1.5 GHz grade of release 1.1.1 (both levels of release 1.0 to GDS, the
ECO, the sign-off command on ``lgt_part``, ``lgt_tile`` and
``lgt_tile-saturated``, the hand-off set with its read-back and the own
checks with their fault runs) and the low-power base of release 1.5
(both levels to GDS, metal revision 2, the sign-off command on
``lgt_part_1g6_lp``, ``lgt_tile_1g6_lp`` and ``lgt_tile_1g6_lp-metal``,
the hand-off set with its read-back, the own checks of the base and of
the revision with their fault runs, the tile's LEF against the release
tile's, the power breakdown and the through-slot figure). The sign-off
command was run with ``--release`` on both partitions once they were laid
out, and on ``lgt_tile_1g6_lp-metal`` and ``lgt_tile-saturated`` once the
partitions' whole runs had passed, each with its own output folder,
beside the rest of ``make signoff``, on 15 cores held at about 16 jobs.

``make signoff`` passed all 39 steps in 104 minutes (15 in the release
1.1.1 chain, 24 in the release 1.5 chain). The steps and their results
are listed below.

======================  =======  ========================================
Step                    Time     Result
======================  =======  ========================================
part-finish             68 s     PASS
tile-finish             74 s     PASS
eco-tile                58 s     PASS, LEF identical to release 1.0's
lp-part-finish          111 s    PASS
lp-tile-finish          89 s     PASS
lp-metal                75 s     PASS, LEF identical to the base's
signoff-part            983 s    SIGNOFF PASS, 28 checks
signoff-tile            2281 s   SIGNOFF PASS, 29 checks (release
                                 1.0's top)
signoff-eco             2442 s   SIGNOFF PASS, 30 checks
signoff-part-1g6_lp     1003 s   SIGNOFF PASS, 28 checks
signoff-tops-1g6_lp     2747 s   SIGNOFF PASS, 29 and 31 checks
lp-handoff, -check      237 s    PASS, 48 slacks within 2 ps; the fault
and fault                        run failed as it must
own-checks-1g6_lp       88 s     PASS, the partition's flow gate under
                                 its pending row at -6.2 ps
own-checks-1g6_lp-      127 s    PASS, each fault run failed as it must
fault
lp-metal-own-checks     94 s     PASS, each fault run failed as it must;
and fault,                       both windows that the 35 rerouted nets
                                 cross drawn
lp-drc-windows-metal
tile-lef-check-1g6_lp   5 s      PASS; the moved pin failed
and fault
lp-power-breakdown,     17 s     PASS; each short report failed as it
lp-through-power and             must
faults
handoff, handoff-check  191 s    PASS, 48 slacks within 2 ps; the fault
and fault                        run failed as it must
own-checks, eco-own-    138 s    PASS, each fault run failed as it must,
checks and fault                 the core-reset sweeps and their fault
                                 included
======================  =======  ========================================

The release bars, each SIGNOFF PASS (``runs/signoff/release-1.5/``):

=============================  ======  ==================================
Configuration                  Checks  Notes
=============================  ======  ==================================
``lgt_part_1g6_lp``            28      mutants 96.7% and 85.0%
``lgt_tile_1g6_lp-metal``      31      frozen 7 of 7, 0 cells changed,
                                       35 of 35 nets, 5 of 5 faults
``lgt_part``                   28      mutants 96.7% and 85.0%
``lgt_tile-saturated``         30      207 cells added, 8 removed, 476
                                       of at most 479 nets
=============================  ======  ==================================

The layouts are byte-identical to those of the working build that runs
lp-06 and eco-02 signed off: the low-power partition's GDS ``16bc1225``
(release 1.4's), its top's ``d06f5c4f`` and the revision's ``9a11969b``;
release 1.0's partition ``1a138bae`` and top ``ff8502b3``, and the ECO
tile's ``44863142``. Every sign-off figure equals that of the working
runs: 221.053 mW, +19.8 ps and +8.7 ps for the low-power top and its
revision; 220.873 mW, +12.0 ps and +7.6 ps for the ECO tile.

The flat timing of release 1.5 read +7.9 ps of setup between registers
(``u_reduce.west_sum_q`` into the new saturation flag) and +21.9 ps
from the ports at the slow corner, and +9.0 ps of hold at the fast
corner. In the revision, ``hresetn`` into the RO_WRITE flop
(``spare_t13_flop_0/D``) keeps +9.0 ps of hold, under the flow's 10-ps
margin. The spares take 1.01% of the partition's cells and 1.96% of the
top's.

Once the release run had ended, a clean clone of 422deb2 (the same
design, flow and CI as 4923e1d, with the run records of lp-06 and eco-02
added) ran ``.ci/run`` with an empty HOME, alone on the machine: 69
steps passed in 40.2 minutes, over CI's aim of 30. The sign-off
command's RTL, coverage and mutant checks beside the low-power layout
took 12.5 minutes of it, and the flat timing of both releases 4.2.
