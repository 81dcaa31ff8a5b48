.. ----------------------------------------------------------------------
.. release-1.1.rst    Release 1.1 of the tile
.. ----------------------------------------------------------------------

===========================
Pibgorn-LGT Release 1.1
===========================

1. Release
==========

Release 1.1 is the tile of release 1.0 with one functional change,
ERROR.SATURATED (Interface Specification, sections 6.2 and 7): a sticky
bit, written 1 to clear, that reports a row with a saturated token
written into the output queue since the previous snapshot, so that
software can tell a saturated 32,767 from a true one. Its figures come
from the release run of commit 6070bb4 (run release-1.1): a clean clone
with an empty build folder, ``make signoff`` and the sign-off command with
``--release`` on ``lgt_part`` and ``lgt_tile-saturated``, each SIGNOFF
PASS.

The change was made as an ECO on the routed top database of release 1.0
(run eco-01). The frozen RTL, the flow scripts and the release 1.0
sign-off configurations are unchanged, and ``make`` rebuilds the release
1.0 layouts byte for byte (tile GDS ``ff8502b3``, partition GDS
``1a138bae``). The RTL, model and bench changes are the patches of
``eco/saturated``. The partition, its GDS and its views are those of
release 1.0, and the tile's LEF is identical to release 1.0's, so the
chip's floorplan stands.

2. The ECO
==========

The cones of the three new registers and of ``hrdata[1]`` were taken from
the synthesized patch and brought into the routed database, with every
other cell held in place. The figures are listed below (runs eco-01 and
release-1.1).

================================  ==========================================
Figure                            Value
================================  ==========================================
Cells added, removed, moved       195, 3, 0 (goals 195, 3, 0)
Nets rerouted                     438 (goal at most 445)
Setup slack, func, slow           +12.5 ps (release 1.0: +10.6 ps)
Hold slack, fast, both modes      +7.7 ps (release 1.0: +7.8 ps)
Flat timing, both levels          setup +5.3 ps, hold +7.9 ps, every
                                  register clocked in both modes
Rows per 1,000 cycles, latency    1000, 8 cycles
Rebuild, first beat to first row  80 cycles (limit 96)
ERROR.SATURATED after a           3 to 11 hclk cycles (limit 40)
saturated row
Power, typical, workload          220.9 mW, 26.1 mW a partition, SRAMs at
                                  1.5 mW each (estimate, SRAM views)
Static drop, top                  1.61% VDD, 1.91% VSS at the assumed bumps
                                  (estimate)
SLVT share                        16.9% partition (run part-04), 5.8%
                                  top (run eco-01), by the flow gates
Cells as placed                   152,071: 17,146 a partition, 14,903 at
                                  the top, with 64 SRAMs
Scan                              40 chains, 28,729 flops (chain 37 526,
                                  chain 39 139)
Coverage, line and branch         100%, 100%
Mutants, extra bench              100% and 95% (run eco-01)
Mutants, release bars             96.7% and 85.0% at each level
================================  ==========================================

The cell count stays below the target of about 310,000 because
``ENGINES`` is at its largest value and no logic is added to reach a size
(Tile Specification, section 10).

The routed tile by unit, with the ECO's cells marked, is drawn by ``make
floorplan-pictures`` into ``doc/images/lgt_tile_floorplan.png`` (runs
part-07 and eco-01), and the routed die with its supply mesh by ``make
eco-picture`` into ``doc/images/layout.png``. The release builds with
``make part-finish part-abstract tile-finish eco-tile``. Its own checks
run with ``make eco-own-checks eco-own-checks-fault`` and ``make
flat-timing-eco``, the DRC windows over the ECO's cells with ``make
drc-windows-eco``, and the proof of P93 with ``make formal-p93``.

3. Closed and open
==================

Closed: the change specified, reviewed (Design Review, section 2) and
tested on the patched RTL and the ECO's netlists; the ECO's sign-off with
the frozen and goals checks judged; flat timing, scan shift, the
floorplan and bus-plan check, the four-state reset simulation and the
equivalence proof on the ECO top; DRC of the windows over the ECO's
cells; the hand-off shift constraints, which now time every register and
read back within 2 ps in both modes (run handoff-02); the rebuild figure,
now measured; the proof of P93 on z3.

Open, each with its cause in the README and the run records:

* The kit's Liberty gives the clock gate's rising CLK to GCLK edge only
  in an unconditional arc, and the open timer (OpenSTA 3.1.0) disables
  that arc once the condition of a sibling falling-only arc holds. With
  the test enable held at 1 no rising clock reaches the gated registers.
  The hand-off and flat-timing constraints hold ``scan_en`` at its loads
  instead; ``make handoff-timer-case`` keeps the one-gate case and fails
  while the two rules meet so.
* Mutant T107 is caught only on the RTL by a bench deposit, and the draw
  of mutants placed none in the new logic, which two hand-made faults
  stand in for (Verification Report, section 8).
* The top's drop is judged at an assumed bump plan, and SRAM power and
  timing rest on the kit's abstract views.
* Markers of the rules that stock blocks also break are not judged by
  the DRC deck.
* The equivalence proofs hold ``scan_en`` low, so scan paths and the
  clock-domain crossings are outside them.

4. Hand-off set
===============

``make handoff`` builds the set in ``build/handoff``: the tile's files
from the ECO, the partition's from release 1.0. The checksums below are
those of the release run's set, rebuilt by ``make handoff`` in the same
build at commit d01303c, which added the register map to the Integration
Notes. Only the notes and the commit line of FIGURES.txt changed, and
the read-back passed again (48 slacks within 2 ps). The parasitics are the sign-off command's
extraction, whose header holds the date of the run, so their checksums
differ from run to run. The partition's shift constraints are written
anew, holding ``scan_en`` at its loads (run handoff-02); every other file
of the partition equals release 1.0's.

===================================  ================
File                                 SHA-256 (first 16)
===================================  ================
FIGURES.txt                          95457e3900bd9ec7
doc/budgets.rst                      015d7ced094f424c
doc/bus_plan.rst                     6f0bebab73f3035e
doc/integration.rst                  00bce192c3aba75c
doc/pin_table.rst                    05da0a810ee51562
lgt_part/lgt_part.def                325dd4715d701a55
lgt_part/lgt_part.gds                1a138bae365d1c68
lgt_part/lgt_part.lef                48b7d11d679e28fd
lgt_part/lgt_part.spef               29178e13d073c709
lgt_part/lgt_part.v                  4fb7fe06625432b4
lgt_part/lgt_part_fast.lib           ae371d746a0792a3
lgt_part/lgt_part_func_fast.sdc      c4ff6ce738ee9d0f
lgt_part/lgt_part_func_slow.sdc      9fc2740290334fa5
lgt_part/lgt_part_func_typical.sdc   ee11f536f823930f
lgt_part/lgt_part_shift_fast.sdc     d1bba0f64c30e075
lgt_part/lgt_part_shift_slow.sdc     ff4f97cf3ce0075b
lgt_part/lgt_part_shift_typical.sdc  d0b07ba1fb717523
lgt_part/lgt_part_slow.lib           043136fdb16ed058
lgt_part/lgt_part_typical.lib        5293202ccfddb4d2
lgt_tile/lgt_tile.def                36518b5f7886137d
lgt_tile/lgt_tile.gds                32b2121b12185cb6
lgt_tile/lgt_tile.lef                badae56c73f9778b
lgt_tile/lgt_tile.spef               80b943f03d7242c3
lgt_tile/lgt_tile.v                  2e8ffa5f66a733c6
lgt_tile/lgt_tile_fast.lib           a50c9fd07f01dd32
lgt_tile/lgt_tile_func_fast.sdc      3bf7a97cf459ae76
lgt_tile/lgt_tile_func_slow.sdc      33f92da377b83e11
lgt_tile/lgt_tile_func_typical.sdc   f838da21904086be
lgt_tile/lgt_tile_shift_fast.sdc     61639feae27b664e
lgt_tile/lgt_tile_shift_slow.sdc     70ed546329d18a80
lgt_tile/lgt_tile_shift_typical.sdc  2bdf824fe04ada88
lgt_tile/lgt_tile_slow.lib           3fc0251212ebc561
lgt_tile/lgt_tile_typical.lib        08a799118ecf5af2
===================================  ================
