.. ----------------------------------------------------------------------
.. release-1.2.rst    Release run of 1.2 from a clean clone
.. ----------------------------------------------------------------------

==========================
Run release-1.2: release
==========================

Commit 4a98ecd was cloned into an empty folder with an empty build folder
and built by ``make signoff``, whose two chains ran side by side: the
1.5 GHz grade (both levels of release 1.0 to GDS, the ECO of release 1.1,
the sign-off command on ``lgt_part``, ``lgt_tile`` and
``lgt_tile-saturated``, the 1.1 hand-off set with its read-back and the
own checks, then the grade's pin checks against the release tile) and the
1.6 GHz grade (both levels to GDS, the sign-off command on
``lgt_part_1g6`` and ``lgt_tile_1g6``, the 1.2 hand-off set with its
read-back, and the grade's own checks with their fault runs). All 30
steps passed in 92 minutes on the 15 cores. The sign-off command was then
run with ``--release`` on ``lgt_part_1g6`` and ``lgt_tile_1g6``, each
with its own output folder (``build/signoff/release-part-1g6`` and
``build/signoff/release-tile-1g6``), beside the end of the 1.5 GHz
chain. A clean clone of the same commit ran ``make ci`` at the same time
(44 steps passed in 30.3 minutes).

A first pair of ``--release`` runs started at the beginning of the
release, before the grade's layouts existed, because the script that
waited for the grade's sign-off matched the step's name in the command
line that the log echoes. Both failed on the missing files and were run
again once the grade's chain had ended.

======================  =======  ========================================
Step                    Time     Result
======================  =======  ========================================
part-finish             66 s     PASS
tile-finish             116 s    PASS
eco-tile                83 s     PASS, LEF identical to release 1.0's
grade-part-finish       71 s     PASS
grade-tile-finish       129 s    PASS
signoff-part            1041 s   SIGNOFF PASS, 28 checks
signoff-tile            1808 s   SIGNOFF PASS, 29 checks
signoff-eco             2098 s   SIGNOFF PASS, 30 checks
signoff-part-1g6        1073 s   SIGNOFF PASS, 28 checks
signoff-tile-1g6        1878 s   SIGNOFF PASS, 29 checks
handoff, handoff-check  189 s    PASS, 48 slacks within 2 ps
grade-handoff, -check   131 s    PASS, 48 slacks within 2 ps
own-checks, eco-own-    122 s    PASS, each fault run failed as it must
checks and fault
own-checks-1g6 and      114 s    PASS, each fault run failed as it must
fault
tile-lef-check-1g6 and  2 s      PASS; the moved pin failed; the
fault, pin list check            committed pin list equals a fresh one
release, lgt_part_1g6   about    SIGNOFF PASS, 28 checks
                        12 min
release, lgt_tile_1g6   about    SIGNOFF PASS, 29 checks
                        35 min
======================  =======  ========================================

The layouts of release 1.0 and 1.1 are byte-identical to those of
earlier builds: partition GDS ``1a138bae``, release 1.0 tile GDS
``ff8502b3``, ECO tile GDS ``32b2121b`` and its LEF ``badae56c``. The
grade's GDS are those of the working build of run grade-04 (partition
``35f09b3c``, tile ``cce89bc8``), and the grade's tile LEF is byte for
byte release 1.1's (``badae56c``).

The release bars held at both levels of the grade::

  SIGNOFF PASS lgt_part_1g6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lgt_tile_1g6: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone without a copy of the lock;
``signoff lock`` passed in the working checkout. At a release the main
bench alone counts for the mutants: 96.7% of all and 85.0% of control at
each level, the survivors being those of release 1.1.

The figures of the release runs agree with those of run grade-04, which
the README quoted, in every row: setup +33.9 ps and hold +9.1 ps at the
tile and +12.1 ps and +10.8 ps at the partition, 1000 rows per 1,000
cycles at a latency of 8, a rebuild of 80 cycles, 235.6 mW and 27.9 mW,
drops of 0.994% and 0.832% in the partition and 1.722% and 1.839% at the
top. The excerpts of the release reports are in
``runs/signoff/release-1.2``.
