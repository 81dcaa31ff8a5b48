.. ----------------------------------------------------------------------
.. release-1.0.rst    Release 1.0 of the tile
.. ----------------------------------------------------------------------

===========================
Pibgorn-LGT Release 1.0
===========================

1. Release
==========

Release 1.0 is the ternary-weight lookup-table GEMM tile ``lgt_tile`` with
its eight hardened partitions ``lgt_part``, signed off at both levels in
ASAP7 at 1.5 GHz (SS, 0.63 V, 100 C). Its figures come from the release
run of commit 8523e99 (run release-1.0): a clean clone with an empty
build folder, ``make signoff`` and the sign-off command with
``--release`` at both levels, all SIGNOFF PASS. The layouts are those of
commit 5793837; every later commit rebuilds them byte for byte. The RTL
is frozen at 6ff7b5c (Tile Specification, section 12).

2. Contents
===========

The release contains the RTL, the reference model and its cases, the
testbench with its bound checkers, the constraints, the flow of both
levels, the sign-off configurations with the locked limits, the project's
own checks with their fault runs, the documents and the run records. The
key figures are listed below (runs release-1.0, part-07, tile-05 and
flat-01).

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack, func, slow           +10.6 ps tile, +10.5 ps partition
Hold slack, fast, both modes      +7.8 ps tile, +7.5 ps partition
Flat timing, every class          setup +5.3 ps, hold +7.9 ps
Rows per 1,000 cycles, latency    1000, 8 cycles
Power, typical, workload          220.7 mW (estimate, SRAM views)
Static drop                       0.94%/0.80% partition, 1.61%/1.91% top at
                                  the assumed bumps (estimate)
Outline                           617.22 x 102.87 um; 68.04 x 97.2 um
Cells as placed                   151,879 with 64 SRAMs
Mutants, release bars             96.7% and 85.0% at both levels
================================  ==========================================

3. Closed and open
==================

Closed: sign-off of both levels with the outline goals, flat timing in
every class and mode, equivalence of the final netlists with the RTL (with
``scan_en`` held low), scan shift through all 40 chains, the bus plan at
both levels and on the routed top, the hand-off set and its read-back.

Open, each with its cause in the README and the run records:

* Markers of the rules that stock blocks also break are not judged by the
  DRC deck. (The deck checks sampled windows; after this release, further
  draws in run drc-01 took every window of both dies through it, with no
  judged marker, on the release's GDS.)
* Mutant T107 (ROWS carry into bit 25) is caught only on the RTL by a
  bench deposit, which the sign-off command's flattened mutant build
  cannot hold. P93 stays a survivor with a proof (``make formal-p93``).
* The top's drop is judged at an assumed bump plan (Integration Notes,
  section 5), and SRAM power and timing rest on the kit's abstract views.
* In shift, an open timer leaves registers behind clock gates untimed
  (Integration Notes, section 2).

4. Hand-off set
===============

``make handoff`` builds the set in ``build/handoff``. The checksums of the
set that the release run built are given below. The documents in it are
those of commit 8523e99, FIGURES.txt names that commit, and the
parasitics are the sign-off command's extraction, whose date line changes
with every run. The layouts, views, netlists and constraints of the set
were built with the same checksums in the build of runs part-07 and
tile-05 as well.

===================================  ================
File                                 SHA-256 (first 16)
===================================  ================
FIGURES.txt                          b2d21c9b616fea34
doc/budgets.rst                      015d7ced094f424c
doc/bus_plan.rst                     6f0bebab73f3035e
doc/integration.rst                  2bb987e47d25b5d7
doc/pin_table.rst                    05da0a810ee51562
lgt_part/lgt_part.def                325dd4715d701a55
lgt_part/lgt_part.gds                1a138bae365d1c68
lgt_part/lgt_part.lef                48b7d11d679e28fd
lgt_part/lgt_part.spef               926a47465a79b3de
lgt_part/lgt_part.v                  4fb7fe06625432b4
lgt_part/lgt_part_fast.lib           ae371d746a0792a3
lgt_part/lgt_part_func_fast.sdc      c4ff6ce738ee9d0f
lgt_part/lgt_part_func_slow.sdc      9fc2740290334fa5
lgt_part/lgt_part_func_typical.sdc   ee11f536f823930f
lgt_part/lgt_part_shift_fast.sdc     e576e49ad522c551
lgt_part/lgt_part_shift_slow.sdc     e31d68a8087ccda4
lgt_part/lgt_part_shift_typical.sdc  6a7e2cf829d4e613
lgt_part/lgt_part_slow.lib           043136fdb16ed058
lgt_part/lgt_part_typical.lib        5293202ccfddb4d2
lgt_tile/lgt_tile.def                6004eeaf1d41dca8
lgt_tile/lgt_tile.gds                ff8502b38bfbf241
lgt_tile/lgt_tile.lef                badae56c73f9778b
lgt_tile/lgt_tile.spef               7c35a46487595ddd
lgt_tile/lgt_tile.v                  f04cb4f70cdd49f8
lgt_tile/lgt_tile_fast.lib           3778b230f77d4189
lgt_tile/lgt_tile_func_fast.sdc      4df7629a9b0d6bef
lgt_tile/lgt_tile_func_slow.sdc      b86d09fd5fbdd389
lgt_tile/lgt_tile_func_typical.sdc   0eabc617612db45f
lgt_tile/lgt_tile_shift_fast.sdc     ee227d3bfbe162e3
lgt_tile/lgt_tile_shift_slow.sdc     916823c5daeb006a
lgt_tile/lgt_tile_shift_typical.sdc  ddf1d2e1bf212d6c
lgt_tile/lgt_tile_slow.lib           2f4a4139e3e38426
lgt_tile/lgt_tile_typical.lib        c60cf88858c7e482
===================================  ================
