.. ----------------------------------------------------------------------
.. release-1.4.rst    Release 1.4 of the tile, the low-power base
.. ----------------------------------------------------------------------

=======================
Pibgorn-LGT Release 1.4
=======================

1. Release
==========

Release 1.4 is the 1.6 GHz tape-out base laid out again for power, the
low-power base (``1g6_lp``), with metal revision 2 (ERROR.RO_WRITE) made
again on it. It keeps the function, period, budgets, outline, pins,
drop shares and spare sets of release 1.3, and cuts the power beyond the
assumed SRAM figure by more than 10% at each level (Tile Specification,
section 15). Its figures come from the release run of commit 39b6cb4
(run release-1.4): a clean clone with an empty build folder, ``make
signoff`` and the sign-off command with ``--release`` on
``lgt_part_1g6_lp`` and ``lgt_tile_1g6_lp-metal``, each with its own
output folder.

Release 1.4 supersedes release 1.3 in ``make signoff`` and CI. Release
1.3 rebuilds from its own commit (``git checkout b958794`` in a clean
clone, then ``make signoff-1g6``). Release 1.1 stays as it is, and the
same ``make signoff`` rebuilt its layouts byte for byte (partition GDS ``1a138bae``, tile GDS ``ff8502b3``, ECO tile GDS ``32b2121b``).

2. Power
========

The breakdown of the partition by unit, before (run lp-01, base-04) and
after (run lp-04), is listed below in mW at the typical corner on the
locked workload. Sign-off adds 1.6 mW to each of the eight SRAMs.

============================  =========  ============  ========
Unit                          Base-04    Release 1.4   Change
============================  =========  ============  ========
Port buffers                  3.731      2.342         -1.389
Builder lanes                 2.812      2.844         +0.032
Lookup engines                2.721      2.596         -0.125
Clock tree                    2.003      1.676         -0.327
SRAMs (view) and drivers      1.778      1.712         -0.066
Partition adder tree          1.124      1.260         +0.136
Activation and build staging  0.520      0.524         +0.004
Code and row staging          0.238      0.231         -0.007
Spares and scan ports         0.039      0.034         -0.005
Beyond the SRAMs              14.965     13.220        -1.745
With the SRAMs' 12.8 mW       27.765     26.020        -1.745
============================  =========  ============  ========

By class the partition's clock network fell from 2.060 to 1.731 mW, its
combinational logic from 7.508 to 6.025 mW, and its registers rose from
3.966 to 4.056 mW. The top's own cells rose from 12.865 to 13.439 mW:
their hold pads from 1.075 to 1.446 mW and their tree from 2.332 to
2.561 mW, since the top balances its registers against the partitions'
tree, which arrives about 50 ps later. The tile fell from 234.98 to
221.59 mW. Beyond the assumed SRAM figure that is a cut of 11.7% in the
partition (limit 26.26 mW) and 10.1% in the tile (limit 221.7 mW).

Each lever and what it gave is listed below, as sign-off's power check
measured it on the recovery runs of run lp-03.

==============================================  ========  ===================
Lever                                           Gave      Runs
==============================================  ========  ===================
Port buffers BUFx4f in LVT, through bits too     1.1 mW   a, b, f, l, k, o
Sizing on the workload's power                   0.40 mW  h, f
Clock tree in LVT, BUFx8 at the roots            0.3 mW   l, k, o, n
SRAM pin activity                                open     needs an RTL change
Clock gates at the top on ``clk``                open     needs an RTL patch
Gate of ``act_q`` and ``bld_q``                  open     locked gate checker
==============================================  ========  ===================

The tile's figure counts each partition at ``u_part_w0``'s, which passes
three code and three sum slots through. The tile's partitions pass
three, two, one and none a side, twelve slot pairs in all against
sign-off's 24. ``make GRADE=1g6_lp through-power`` gives the through
bits' share from the partition's per-instance report.

======================================  =========  ============
Figure                                  Base-04    Release 1.4
======================================  =========  ============
Through bits' buffers and wires         2.836 mW   1.810 mW
A pair of one code and one sum slot     0.945 mW   0.603 mW
Tile, sign-off (24 pairs)               234.985    221.595 mW
Tile, through slots by instance (12)    223.642    214.356 mW
======================================  =========  ============

3. Figures
==========

The figures of the release run are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack, func, slow           +20.7 ps tile (+20.4 ps revision),
                                  +16.1 ps partition
Hold slack, fast, both modes      +9.7 ps tile (+9.4 ps revision),
                                  +11.4 ps partition
Flat timing, both levels          setup +13.1 ps, hold +9.8 ps, every
                                  register clocked in both modes;
                                  weight-code input +21.1 ps setup,
                                  ``hresetn`` into RO_WRITE +9.9 ps hold
                                  at fast
Rows per 1,000 cycles, latency    1000, 8 cycles
Rebuild, first beat to first row  80 cycles (limit 96)
Power, typical, workload          221.6 mW, 26.02 mW a partition, SRAMs at
                                  1.6 mW each (estimate, SRAM views)
Static drop                       0.593% partition, 1.716% top at the
                                  assumed bumps (limits 1% and 2%)
SLVT share                        12.0% partition, 7.0% top (limit 32%)
Cells as placed                   149,283: 16,599 a partition, 16,491 at
                                  the top, with 64 SRAMs
Spares                            168 a partition (1.01%), 310 at the top
                                  (1.88%); 19 used by revision 2
Revision: cells added, removed,   0, 0, 0, 0; 35 nets rerouted (at most
moved, resized                    35, the new base's own prediction)
Tile LEF                          the base's, byte for byte, and the
                                  release tile's pins (tile-lef-check)
================================  ==========================================

4. Closed and open
==================

Closed: the low-power partition and the revision's tile signed off with
``--release`` (SIGNOFF PASS with ``--release`` of ``lgt_part_1g6_lp`` (28 checks) and ``lgt_tile_1g6_lp-metal`` (31), mutants 96.7% and 85.0% at the release bars, run release-1.4), and the low-power tile
(``lgt_tile_1g6_lp``) signed off, each on the locked limits with the
power goal (runs lp-04 and lp-05); the own checks of the base and of the
revision with their fault runs (all passed but the partition's flow gate, listed below; in the release run the other checks of the base ran once that gate had stopped the target); the power breakdown of
both levels and the through-slot figure, each with a fault run; the
``hclk`` spare flops' arrival inside the range of the other ``hclk``
registers; the hand-off set with its read-back; release 1.1 rebuilt and
signed off again. ``signoff/pending`` is empty.

Open, each with its cause in the README and the run records:

* The flow gate of the partition fails: the flow's own timer reads the
  through sums 6.2 ps short at its finish, where sign-off reads
  +16.1 ps, because it derates the port budgets' reference register's
  whole clock path without common-path credit, and the low-power tree is
  about 50 ps longer (run lp-02). Flat timing of both levels passes.
* Not every DRC window is drawn: the partition's whole run and eight
  seeds of its deck drew 61 of its 70 windows, and the tile's sign-off
  run 137 of its 682 (release 1.3 drew 618 in 18 runs), none with a
  judged marker. Both windows that the revision's rerouted nets cross were
  drawn.
* ``hresetn`` into the RO_WRITE flop keeps +9.9 ps of hold at the fast
  corner in flat timing, under the flow's 10-ps margin (run lp-05).
* The revision's router kept the clock root's double spacing at all but
  three places beside the held wires (its warning DRT-9933); sign-off's
  rules pass there.
* Levers 4 to 6 of the Tile Specification, section 15.3, are not taken:
  SRAM pin activity (at most 0.2 mW a partition, an RTL change that
  release 1.1 shares), clock gates at the top (about 0.3 mW, an RTL
  patch of the top) and the gate of ``act_q`` and ``bld_q`` (up to
  0.38 mW a partition, 3 mW a tile, which the locked gate checker
  refuses).
* Glitch power is not in sign-off's figure, and the SRAMs' power is the
  assumed 1.6 mW an instance.
* Those of release 1.3 that still apply: the flow's extraction differs
  from sign-off's (clock leaf nets about 17% more capacitance, run
  lp-02), and sign-off's structure check refuses a spare allowance that
  matches nothing. Those of release 1.1 stand: the clock-gate case of
  the open timer in shift, mutant T107 caught only on the RTL, the drop
  judged at an assumed bump plan, SRAM views that are abstract, and
  markers of the rules that stock blocks also break.

5. Hand-off set
===============

``make GRADE=1g6_lp handoff`` builds the set of release 1.4 in
``build/grade-1g6_lp/handoff``, in the form of the Integration Notes,
section 2: the low-power partition and the revision's tile. ``make
GRADE=1g6_lp handoff-check`` read it back within 2 ps of sign-off in
both modes with every register clocked (48 slacks, run release-1.4).
The parasitics are the sign-off command's extraction, whose header holds
the date of the run, so their checksums differ from run to run. The
checksums of the release run's set are listed below.

===================================  ==================
File                                 SHA-256 (first 16)
===================================  ==================
FIGURES.txt                          4dfc52ba6c27c64d
doc/budgets.rst                      2a695af3a3dc47c1
doc/bus_plan.rst                     0181b665fd64e84a
doc/integration.rst                  555ac6522bc2f933
doc/pin_table.rst                    05da0a810ee51562
lgt_part/lgt_part.def                99eeec4bb21ef7ed
lgt_part/lgt_part.gds                16bc12255ce7a14e
lgt_part/lgt_part.lef                48b7d11d679e28fd
lgt_part/lgt_part.spef               b07fe9d9797353ae
lgt_part/lgt_part.v                  3b66ac006bac2377
lgt_part/lgt_part_fast.lib           f41d2c0c6abe33e8
lgt_part/lgt_part_func_fast.sdc      caebf97827c91383
lgt_part/lgt_part_func_slow.sdc      33bc4b3fe0509ecb
lgt_part/lgt_part_func_typical.sdc   731acacb66bf68c1
lgt_part/lgt_part_shift_fast.sdc     fe5fc65b521d0531
lgt_part/lgt_part_shift_slow.sdc     6a9618c543d0c621
lgt_part/lgt_part_shift_typical.sdc  cf88a10fa4239c26
lgt_part/lgt_part_slow.lib           6e7e796c0fd3536a
lgt_part/lgt_part_typical.lib        1940ede6dc3b4ecc
lgt_tile/lgt_tile.def                ffbc09fe6459a49b
lgt_tile/lgt_tile.gds                f0b1a69b5079580d
lgt_tile/lgt_tile.lef                badae56c73f9778b
lgt_tile/lgt_tile.spef               202c01ee965d227c
lgt_tile/lgt_tile.v                  8f877dd84a0da6fa
lgt_tile/lgt_tile_fast.lib           e717bdf7820403b8
lgt_tile/lgt_tile_func_fast.sdc      35ae6556817caef7
lgt_tile/lgt_tile_func_slow.sdc      dcc0821b0d2d35d3
lgt_tile/lgt_tile_func_typical.sdc   a2a6edbd4dae542d
lgt_tile/lgt_tile_shift_fast.sdc     36d9a5083c1d0f54
lgt_tile/lgt_tile_shift_slow.sdc     515d72aa4c39282c
lgt_tile/lgt_tile_shift_typical.sdc  5ff7fa1dce4fbc8e
lgt_tile/lgt_tile_slow.lib           db373a6b5a102ac0
lgt_tile/lgt_tile_typical.lib        cc3cb6bda3fcf0d8
===================================  ==================
