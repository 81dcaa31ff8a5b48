.. ----------------------------------------------------------------------
.. release-1.3.rst    Release run of 1.3 from a clean clone
.. ----------------------------------------------------------------------

==========================
Run release-1.3: release
==========================

Commit b958794 was cloned into an empty folder with an empty build folder
and built by ``make signoff``, whose two chains ran side by side: the
1.5 GHz grade (both levels of release 1.0 to GDS, the ECO of release 1.1,
the sign-off command on ``lgt_part``, ``lgt_tile`` and
``lgt_tile-saturated``, the 1.1 hand-off set with its read-back and the
own checks, then the grade's pin checks against the release tile) and the
1.6 GHz base (both levels to GDS, metal revision 2, the sign-off command
on ``lgt_part_1g6``, ``lgt_tile_1g6`` and ``lgt_tile_1g6-metal``, the 1.3
hand-off set with its read-back, and the own checks of the base and of
the revision with their fault runs). All 35 steps passed in
90 minutes on the 15 cores. The sign-off command was run with
``--release`` on ``lgt_part_1g6`` once the grade's partition had passed,
and on ``lgt_tile_1g6-metal`` once the revision's layout and the
partition's report were there, each with its own output folder
(``build/signoff/release-part-1g6`` and
``build/signoff/release-tile-1g6-metal``), beside the rest of
``make signoff``. A clean clone of the same commit ran ``make ci`` with an
empty HOME at the same time: 50 steps passed in 29.6 minutes.

======================  =======  ========================================
Step                    Time     Result
======================  =======  ========================================
part-finish             75 s     PASS
tile-finish             89 s     PASS
eco-tile                58 s     PASS, LEF identical to release 1.0's
grade-part-finish       95 s     PASS
grade-tile-finish       99 s     PASS
grade-metal             74 s     PASS, LEF identical to the base's
signoff-part            890 s    SIGNOFF PASS, 28 checks
signoff-tile            2088 s   SIGNOFF PASS, 29 checks
signoff-eco             1960 s   SIGNOFF PASS, 30 checks
signoff-part-1g6        838 s    SIGNOFF PASS, 28 checks
signoff-tile-1g6 and    2312 s   SIGNOFF PASS, 29 and 31 checks
signoff-metal-1g6
handoff, handoff-check  131 s    PASS, 48 slacks within 2 ps
grade-handoff, -check   192 s    PASS, 48 slacks within 2 ps
own-checks, eco-own-    105 s    PASS, each fault run failed as it must
checks and fault
own-checks-1g6 and      172 s    PASS, each fault run failed as it must
fault
grade-metal-own-checks  81 s     PASS, each fault run failed as it must;
and fault,                       the 2 windows of the rerouted nets
drc-windows-metal                drawn
tile-lef-check-1g6 and  3 s      PASS; the moved pin failed; the
fault, pin list check            committed pin list equals a fresh one
release, lgt_part_1g6   880 s    SIGNOFF PASS, 28 checks
release,                2138 s   SIGNOFF PASS, 31 checks
lgt_tile_1g6-metal
======================  =======  ========================================

The layouts are byte-identical to those of earlier builds: release 1.0's
partition GDS ``1a138bae`` and tile GDS ``ff8502b3``, the ECO tile of
release 1.1 ``32b2121b``, and the layouts of runs base-04 and metal-01
(base partition ``25b60deb``, base tile ``1a70091c``, revision tile
``ed83a565``). The revision's LEF is byte for byte the base's and
release 1.1's (``badae56c``).

The release bars held on both parts of release 1.3::

  SIGNOFF PASS lgt_part_1g6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lgt_tile_1g6-metal: 31 passed; not applicable: lock, antenna, rebuilt

The lock check is not applicable in a clone without a copy of the lock;
``signoff lock`` passed in the working checkout. At a release the main
bench alone counts for the mutants: 96.7% of all and 85.0% of control at
each level, the survivors being those of releases 1.1 and 1.2 (mutants 28
and 93 in the partition; 23, 90, 99 and 107 at the tile). The revision's
frozen check found 0 changes to ports, pins, pin order, outline,
placement, base layers and clock tree; its goals 0 cells added, removed,
moved or resized and 35 nets rerouted (at most 35); its five faults
failed as they must.

The figures of the release runs and of ``make signoff`` agree with those
of runs base-04 and metal-01, which the README quoted, in every row:
setup +24.4 ps and hold +8.1 ps at the top (base and revision), +16.9 ps
and +10.2 ps in the partition, 1000 rows per 1,000 cycles at a latency
of 8, a rebuild of 80 cycles, 235.0 mW and 27.8 mW, drops of 0.595% and
0.518% in the partition and 1.715% and 1.832% at the top; flat timing
setup +11.7 ps and hold +8.1 ps, the weight-code input +10.7 ps and
``hresetn`` into the RO_WRITE flop +9.4 ps at the fast corner; spares
168 (1.00%) a partition and 310 (1.96%) at the top; SLVT 20.9% and 7.2%.
The README now names this run for them. The excerpts of the release
reports are in ``runs/signoff/release-1.3``.
