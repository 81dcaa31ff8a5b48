.. ----------------------------------------------------------------------
.. release-1.2.rst    Release 1.2 of the tile, the 1.6 GHz grade
.. ----------------------------------------------------------------------

=======================
Pibgorn-LGT Release 1.2
=======================

1. Release
==========

Release 1.2 is the 1.6 GHz grade of the tile for the chip's faster bin:
the function of release 1.1, ERROR.SATURATED included, with ``clk`` at
625 ps at the slow corner (SS, 0.63 V, 100 C). It has the outline of
release 1.1 and every tile pin on the same layer and in the same place,
so the chip floorplan takes either grade (Tile Specification, section
13). Its figures come from the release run of commit 4a98ecd (run
release-1.2): a clean clone with an empty build folder, ``make signoff``
and the sign-off command with ``--release`` on ``lgt_part_1g6`` and
``lgt_tile_1g6``, each SIGNOFF PASS.

Release 1.1 stays as it is. The same ``make signoff`` rebuilt the
layouts of release 1.0 and the ECO of release 1.1 byte for byte
(partition GDS ``1a138bae``, tile GDS ``ff8502b3``, ECO tile GDS
``32b2121b``) and signed off ``lgt_part``, ``lgt_tile`` and
``lgt_tile-saturated`` again.

2. What changed and why
=======================

Both levels were synthesized from the RTL of release 1.1 (the frozen RTL
with the patches of ``eco/saturated`` applied to a copy) against the
grade's constraints and laid out afresh on their floorplans. No RTL
changed. The changes are listed below, each with its reason.

* The period and the partition's port budgets are set in one table,
  ``constraints/grades.sdc``, which both levels' constraints read. The
  tile's port budgets keep their values in ps (235, 265 and 500 ps), as
  the chip's. The partition budgets are derived at 625 ps with the same
  crossing, launch and capture figures, the margin taking the 42 ps
  (Partition Port Budgets, section 9; Bus Plan, section 8).
* The partition's data inputs take a least input delay of 15 ps in both
  modes. With 0 ps, hold repair padded the 110-ps feedthrough windows and
  the first partition missed by 21.8 ps on 88 feedthrough ends (runs
  grade-01, grade-02).
* The grade's tile places every signal pin from a list generated from
  the release tile's LEF, and ``make tile-lef-check-1g6`` compares the
  grade's LEF with it, outline and every pin (seen failing on a moved
  pin).
* Each leaf clock buffer that drives a partition's clk pin moves towards
  the pin within its 60-um hop, so that no drop runs along the strip on
  M4 (Bus Plan, section 7; run grade-02).
* The top adds a 0.9 um VSS strap on M8 in each 4.8 um gap, ending short
  of the die edges so that the power pins stay those of release 1.1: the
  top's drop fell from 2.044% to 1.839% (run grade-03). The partition
  keeps the release grid (0.994%), since wider M5 stripes broke the deck's
  rule M4.W.3.

3. Figures
==========

The figures of the release run are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack, func, slow           +33.9 ps tile, +12.1 ps partition
Hold slack, fast, both modes      +9.1 ps tile, +10.8 ps partition
Flat timing, both levels          setup +8.3 ps, hold +9.3 ps, every
                                  register clocked in both modes
Rows per 1,000 cycles, latency    1000, 8 cycles, on the RTL and both
                                  netlists
Rebuild, first beat to first row  80 cycles (limit 96)
Power, typical, workload          235.6 mW, 27.9 mW a partition (estimate,
                                  SRAM views)
Static drop, partition            0.994% VDD, 0.832% VSS (limit 1%)
Static drop, top                  1.722% VDD, 1.839% VSS at the assumed
                                  bumps (estimate, limit 2%)
SLVT share                        21.4% partition, 8.0% top (limit 32%)
Cells as placed                   17,017 a partition, 14,780 at the top
Tile LEF                          byte for byte release 1.1's
                                  (``badae56c``)
Mutants, release bars             96.7% and 85.0% at each level, main
                                  bench alone
Hand-off read-back                48 slacks within 2 ps, every register
                                  clocked
================================  ==========================================

The routed die with its supply mesh is drawn by ``make GRADE=1g6
tile-picture`` into ``doc/images/layout-1g6.png`` (run grade-04).

4. Closed and open
==================

Closed: both levels of the grade signed off with ``--release``, the own
checks of the grade (flat timing, scan shift, floorplan and bus plan,
four-state reset simulation, equivalence, flow gates with the SLVT share)
with their fault runs, the hand-off set with its read-back, and release
1.1 rebuilt and signed off again. ``signoff/pending`` is empty.

Open, each with its cause in the README and the run records:

* The partition's drop of 0.994% stands 0.006 points under its 1% share
  (run grade-03, Design Review G17).
* The weight-code input path passes flat with about 116 ps of hold pads,
  which the tile port's least input delay of 0 ps calls for (Design
  Review G9).
* Those of release 1.1 stand: the clock-gate case of the open timer in
  shift (``make handoff-timer-case``), mutant T107 caught only on the RTL,
  no mutant drawn in the logic of ERROR.SATURATED, the drop judged at an
  assumed bump plan, SRAM views that are abstract, and markers of the
  rules that stock blocks also break.

5. Hand-off set
===============

``make grade-handoff`` builds the grade's set in
``build/grade-1g6/handoff``, in the form of the Integration Notes,
section 2, with the budgets and the bus plan at 625 ps. ``make
grade-handoff-check`` read it back within 2 ps of sign-off in both modes
with every register clocked (48 slacks, run release-1.2). The parasitics are the sign-off
command's extraction, whose header holds the date of the run, so their
checksums differ from run to run. The checksums of the release run's set
are listed below.

===================================  ================
File                                 SHA-256 (first 16)
===================================  ================
FIGURES.txt                          150fbd9bb1945aa2
doc/budgets.rst                      2a695af3a3dc47c1
doc/bus_plan.rst                     c28804bd6e9f18b3
doc/integration.rst                  7cf119fa783da2b2
doc/pin_table.rst                    05da0a810ee51562
lgt_part/lgt_part.def                4b89cc2c5d382c79
lgt_part/lgt_part.gds                35f09b3c9850f153
lgt_part/lgt_part.lef                48b7d11d679e28fd
lgt_part/lgt_part.spef               006ad264da576806
lgt_part/lgt_part.v                  6049a78922e659a5
lgt_part/lgt_part_fast.lib           acdbfafbcb223ccc
lgt_part/lgt_part_func_fast.sdc      001c1ede54760525
lgt_part/lgt_part_func_slow.sdc      7f4ddce17fcfe923
lgt_part/lgt_part_func_typical.sdc   0450b4f3abb18856
lgt_part/lgt_part_shift_fast.sdc     dde616f5cf406324
lgt_part/lgt_part_shift_slow.sdc     06e7344c35be19ce
lgt_part/lgt_part_shift_typical.sdc  e05cadc2dde14857
lgt_part/lgt_part_slow.lib           13a93043f3ceba0a
lgt_part/lgt_part_typical.lib        6fded4af00685fba
lgt_tile/lgt_tile.def                44c4819db18d72eb
lgt_tile/lgt_tile.gds                cce89bc81a3b5e42
lgt_tile/lgt_tile.lef                badae56c73f9778b
lgt_tile/lgt_tile.spef               123b24613a3edbad
lgt_tile/lgt_tile.v                  2f90dfb261e1362a
lgt_tile/lgt_tile_fast.lib           a04ecdf5afb072cb
lgt_tile/lgt_tile_func_fast.sdc      55d6eb87d72e1d5c
lgt_tile/lgt_tile_func_slow.sdc      a606b0251fc270bb
lgt_tile/lgt_tile_func_typical.sdc   03b5bad647f8311f
lgt_tile/lgt_tile_shift_fast.sdc     27d34397623575da
lgt_tile/lgt_tile_shift_slow.sdc     3038c54f10e01395
lgt_tile/lgt_tile_shift_typical.sdc  834bd837858895ea
lgt_tile/lgt_tile_slow.lib           77dbf7b74d812988
lgt_tile/lgt_tile_typical.lib        b8387c81d4dc5eec
===================================  ================
