.. ----------------------------------------------------------------------
.. release-1.4.rst    Release run of 1.4 from a clean clone
.. ----------------------------------------------------------------------

========================
Run release-1.4: release
========================

Commit 39b6cb4 was cloned into an empty folder with an empty build folder
and built by ``make signoff``, whose two chains ran side by side: the
1.5 GHz grade of release 1.1 (both levels of release 1.0 to GDS, the ECO
of release 1.1, the sign-off command on ``lgt_part``, ``lgt_tile`` and
``lgt_tile-saturated``, the 1.1 hand-off set with its read-back and the
own checks) and the low-power base of release 1.4 (both levels to GDS,
metal revision 2, the sign-off command on ``lgt_part_1g6_lp``,
``lgt_tile_1g6_lp`` and ``lgt_tile_1g6_lp-metal``, the 1.4 hand-off set
with its read-back, the own checks of the base and of the revision with
their fault runs, the tile's LEF against the release tile's, the power
breakdown and the through-slot figure). The sign-off command was run
with ``--release`` on ``lgt_part_1g6_lp`` once the base's partition had
passed, and on ``lgt_tile_1g6_lp-metal`` once the revision's tile had,
each with its own output folder, beside the rest of ``make signoff``. A
clean clone of the same commit ran ``make ci`` with an empty HOME at the
same time: 52 steps passed in 42.4 minutes, over CI's aim of 30
minutes, on a machine that the release run loaded to about 19 jobs on
its 15 cores.

``make signoff`` ended after 154 minutes with 40 of its 41 steps passed
(17 of 17 in the release 1.1 chain, 23 of 24 in the release 1.4
chain). The steps and their results are listed below.

======================  =======  ========================================
Step                    Time     Result
======================  =======  ========================================
part-finish             138 s    PASS
tile-finish             137 s    PASS
eco-tile                91 s     PASS, LEF identical to release 1.0's
lp-part-finish          221 s    PASS
lp-tile-finish          174 s    PASS
lp-metal                132 s    PASS, LEF identical to the base's
signoff-part            1386 s   SIGNOFF PASS, 28 checks
signoff-tile            3124 s   SIGNOFF PASS, 29 checks
signoff-eco             3541 s   SIGNOFF PASS, 30 checks
signoff-part-1g6_lp     1411 s   SIGNOFF PASS, 28 checks
signoff-tile-1g6_lp     3452 s   SIGNOFF PASS, 29 and 31 checks
and -metal-1g6_lp
lp-handoff, -check      432 s    PASS, 48 slacks within 2 ps; the fault
and fault                        run failed as it must
own-checks-1g6_lp       7 s      FAIL: the partition's flow gate; the
                                 other checks ran afterwards and passed
own-checks-1g6_lp-      242 s    PASS, each fault run failed as it must
fault
lp-metal-own-checks     201 s    PASS, each fault run failed as it must;
and fault,                       the 2 windows of the rerouted nets
lp-drc-windows-metal             drawn
tile-lef-check-1g6_lp   19 s     PASS; the moved pin failed
and fault
lp-power-breakdown,     36 s     PASS; each short report failed as it
lp-through-power and             must
faults
release, lgt_part_1g6   1458 s   SIGNOFF PASS, 28 checks
_lp
release,                2696 s   SIGNOFF PASS, 31 checks
lgt_tile_1g6_lp-metal
handoff, handoff-check  272 s    PASS, 48 slacks within 2 ps; the fault
and fault                        run failed as it must
own-checks, eco-own-    212 s    PASS, each fault run failed as it must
checks and fault
tile-lef-check-1g6 and  302 s    PASS; built release 1.3's tile, a step
fault, pin list check            dropped from the chain after this run
======================  =======  ========================================

In the release 1.4 chain one step failed. ``own-checks-1g6_lp`` stopped
at its first check, the partition's flow gate, whose setup gate reads
-6.2 ps in the flow's own timer (run lp-02 gives the cause; sign-off
reads +16.1 ps), so make did not reach the other own checks of the base.
They were run in the same clone once the chain had ended (``make -k
GRADE=1g6_lp xcheck gates-tile check-floorplan-part check-floorplan-tile
scan-shift-part scan-shift-tile equiv-part equiv-tile flat-timing
spares``), and each passed: the four-state reset simulation, the top's
flow gate, the floorplan and bus-plan checks of both levels, scan shift
through every chain of both levels, equivalence of both levels, flat
timing in both modes at both corners and the spare figures. Their fault
runs had passed in the chain (``own-checks-1g6_lp-fault``). The target
now runs its checks with ``make -k``, so that a failing check leaves the
others to run.

The layouts are byte-identical to those of the working build that runs
lp-04 and lp-05 signed off: the low-power partition's GDS ``16bc1225``,
its tile's ``b768a918`` and the revision's ``f0b1a69b``; release 1.0's
partition GDS ``1a138bae`` and tile GDS ``ff8502b3`` and the ECO tile's
``32b2121b``, as in releases 1.1 to 1.3. The sign-off figures of all three
low-power runs equal those of runs lp-04 and lp-05 (26.020 mW, +16.1 ps
and +11.4 ps; 221.595 mW, +20.7 and +9.7 ps; +20.4 and +9.4 ps). The
release bars: ``lgt_part_1g6_lp`` SIGNOFF PASS with 28 checks and ``lgt_tile_1g6_lp-metal`` with 31 (frozen 0 changes, 0 cells added, removed, moved or resized, 35 of at most 35 nets rerouted, 5 of 5 faults failing as they must), mutants 96.7% and 85.0% at each level, coverage 100% of lines and branches (``runs/signoff/release-1.4/``).

The README's figures were compared with the run's and agree in every
row.
