.. ----------------------------------------------------------------------
.. release-1.1.rst    Release run of 1.1 from a clean clone
.. ----------------------------------------------------------------------

==========================
Run release-1.1: release
==========================

Commit 6070bb4 was cloned into an empty folder with an empty build folder
and built by ``make signoff``: both levels of release 1.0 to GDS, the ECO
of release 1.1 on the release 1.0 top, the sign-off command on
``lgt_part``, ``lgt_tile`` and ``lgt_tile-saturated``, the hand-off set
with its read-back, and the own checks of both tops. The sign-off command
was then run with ``--release`` on ``lgt_part`` and ``lgt_tile-saturated``,
each with its own output folder (``build/signoff/release-part`` and
``build/signoff/release-eco``), beside the later steps of ``make signoff``.
A clean clone of the same commit ran ``make ci`` at the same time on the
15 cores, so the times below are longer than those of a run alone.

======================  =======  ========================================
Step                    Time     Result
======================  =======  ========================================
part-finish             49 s     PASS
part-abstract           6 s      PASS
tile-finish             55 s     PASS
tile-abstract           9 s      PASS
eco-tile                48 s     PASS, LEF identical to release 1.0's
signoff-part            769 s    SIGNOFF PASS, 28 checks
signoff-tile            1964 s   SIGNOFF PASS, 29 checks
signoff-eco             2170 s   SIGNOFF PASS, 30 checks
handoff                 135 s    PASS, 33 files with SHA256SUMS
handoff-check           68 s     PASS, 48 slacks agree within 2 ps
handoff-check-fault     0 s      PASS (the comparison fails when shifted)
own-checks              116 s    PASS
eco-own-checks          54 s     PASS
eco-own-checks-fault    29 s     PASS (every fault run failed)
release, lgt_part       about    SIGNOFF PASS, 28 checks
                        12 min
release, ECO tile       about    SIGNOFF PASS, 30 checks, frozen and
                        33 min   goals judged
======================  =======  ========================================

After the release run, the Integration Notes gained the register map
(commit d01303c). The release clone was moved to that commit and
``make handoff handoff-check handoff-check-fault`` ran again in the same
build, with no stage redone: only ``doc/integration.rst`` and the commit
line of FIGURES.txt changed in the set, and the read-back passed again.

The layouts are byte-identical to those of the working build: partition
GDS ``1a138bae``, release 1.0 tile GDS ``ff8502b3``, ECO tile GDS
``32b2121b``, and the ECO tile's LEF ``badae56c`` is release 1.0's.

The release bars held at both levels::

  SIGNOFF PASS lgt_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lgt_tile-saturated: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone without a copy of the lock;
``signoff lock`` passed in the working checkout. At a release the main
bench alone counts for the mutants: 96.7% of all and 85.0% of control at
each level. The survivors at the tile level are 23, 90 and 99 in the
partitions' logic, which the extra bench's bound checkers catch in the
ordinary runs, and 107 (Verification Report, sections 6 and 8).

The figures of the release agree with those of runs part-07 and eco-01,
which the README quoted, in every row: setup +12.5 ps and hold +7.7 ps at
the tile and +10.5 ps and +7.5 ps at the partition, 1000 rows per 1,000
cycles at a latency of 8, a rebuild of 80 cycles, 220.9 mW, drops of
0.94% and 0.80% in the partition and 1.61% and 1.91% at the top, and the
ECO's 195, 3 and 0 cells added, removed and moved with 438 nets
rerouted. The README's line on the figures of flat timing and the
mutants was written from these runs. The excerpts of the release reports
are in ``runs/signoff/release-1.1``.
