.. ----------------------------------------------------------------------
.. release-1.5.rst    Releases 1.5 and 1.1.1 of the tile
.. ----------------------------------------------------------------------

==================================
Pibgorn-LGT Releases 1.5 and 1.1.1
==================================

1. Releases
===========

Release 1.5 is the low-power 1.6 GHz tape-out base (``1g6_lp``) with
metal revision 2 (ERROR.RO_WRITE) on its tile. Release 1.1.1 is the
1.5 GHz grade, the routed top of release 1.0 with one ECO. Both keep the
ERROR reports of the rows delivered before a core reset alone, and
supersede releases 1.4 and 1.1, which could lose them. Their figures come
from the release run of commit 4923e1d (run release-1.5): a clean clone
with an empty build folder, ``make signoff``, and the sign-off command
with ``--release`` on ``lgt_part_1g6_lp``, ``lgt_tile_1g6_lp-metal``,
``lgt_part`` and ``lgt_tile-saturated``, each with its own output folder.

The partitions of both releases are those of releases 1.4 and 1.1, byte
for byte (GDS ``16bc1225`` and ``1a138bae``), and the tiles' LEFs, outlines
and pins are unchanged, so the chip's floorplan stands. The timing views,
netlists, parasitics and constraints of both tiles are new.

2. The change
=============

A core reset alone leaves ERROR as it is, and after it both streams
restart from the oldest set whose ``ps_last`` was not accepted, so every
set delivered before the reset is final (Interface Specification,
section 8). In releases 1.4 and 1.1 a core reset could still drop the
report of such a set. The core cleared its illegal-code and saturation
flags on ``core_reset``, so a flag noted but not yet captured was lost,
and a reset that dropped the snapshot acknowledge before the fabric side
had copied a capture let the first capture after the reset load the held
flags again. On the earlier patch the bench's sweeps (a saturated row and
an illegal code in one set, ``rst_n`` falling 0 to 47 ``clk`` edges after
``ps_last``) left ERROR at 0x0 or 0x1 instead of 0x3 after 22 of 139
core resets.

The patches of ``eco/saturated`` now clear the two flags only while the
core sees both resets, as at power-up, and a core reset holds the
snapshot handshake: the acknowledge keeps its level and the fabric's
request ignores the core reset (Tile Specification, section 6.5). Every
illegal code accepted and every saturated row written before
``core_reset`` rises sets its bit, at most 20 ``hclk`` cycles after
``rst_n`` rises at the rated clocks. The bench measured at most 10.
Power-up and scan shift must hold both resets low together (Integration
Notes, section 6).

The change reaches release 1.1.1 as the same ECO on the routed top of
release 1.0, now with 207 cells added and 8 removed (run eco-02). The
ECO stage learned to rewire an existing register whose input cone
changes and to find a cone whose function changes over the same leaves.
Release 1.5's top is synthesized from the patched RTL, so it was laid
out again and revision 2 was made again on it (run lp-06).

The bench's saturated run carries the new sweeps (core_reset_reports,
139 core resets over the snapshot round), and its resets after a
saturated row now require the bit. Both fail on the earlier patch, which
``make bench-core-reset-fault`` restores (Verification Report, section
8).

3. Figures
==========

The figures of the release run are listed below.

================================  ========================  ========================
Figure                            Release 1.5               Release 1.1.1
================================  ========================  ========================
Setup slack, func, slow           +19.8 ps tile and         +12.0 ps tile,
                                  revision, +16.1 ps        +10.5 ps partition
                                  partition
Hold slack, fast, both modes      +8.7 ps tile and          +7.6 ps tile,
                                  revision, +11.4 ps        +7.5 ps partition
                                  partition
Power, typical, workload          221.05 mW, 26.02 mW a     220.87 mW, 26.11 mW a
                                  partition (limits 221.7   partition (no limit)
                                  and 26.26)
Static drop                       1.716% top, 0.593%        1.914% top, 0.944%
                                  partition                 partition
SLVT share                        6.2% top, 12.0%           5.8% top, 16.9%
                                  partition                 partition
Cells as placed                   148,647 (15,855 at the    152,078 (14,910 at the
                                  top)                      top)
ECO or revision                   0 cells added, removed,   207 cells added, 8
                                  moved or resized; 35      removed, none moved or
                                  nets rerouted (at most    resized; 476 nets
                                  35)                       rerouted (at most 479)
Rows per 1,000 cycles, latency    1000, 8 cycles            1000, 8 cycles
Rebuild, first beat to first row  80 cycles (limit 96)      80 cycles (limit 96)
================================  ========================  ========================

4. Closed and open
==================

Closed: both releases signed off, each level SIGNOFF PASS on the locked
limits and ``--release`` on the partitions and the delivered tiles (run
release-1.5); the own checks of both with their fault runs; both
hand-off sets with their read-back.

CI now runs the low-power base's flow gates, the tile's floorplan and
bus-plan check, scan shift of both levels and of the revision, the
core-reset sweeps and flat timing, each with its fault run. The
partition's flow gate reads -6.2 ps at ``psum_out[259]`` in the flow's
own timer, where sign-off reads +16.1 ps and flat timing passes: the
flow's timer derates the whole clock path of the port budgets'
reference register, late at the launch and early at the capture, with
no common-path credit. ``signoff/pending`` lists it under the gate's own
key, ``flow_setup_lgt_part_1g6_lp``, with that figure, and the gate fails
if it reads worse or if a row covers another grade. A clean clone of
422deb2 passed ``make ci`` with an empty HOME, 69 steps in 40.2 minutes
alone on the machine, over the aim of 30 minutes.

Open, as in the README: that gate; DRC windows not all drawn; ``hresetn``
into the RO_WRITE flop under the flow's 10-ps hold margin; the power
levers not taken; the acknowledge half of the change not seen by the
bench at the 1.5 GHz grade's exact 2:3 clock ratio; and the items of
releases 1.1 and 1.3 that still apply.

5. Hand-off sets
================

``make GRADE=1g6_lp handoff`` builds the set of release 1.5 in
``build/grade-1g6_lp/handoff``, and ``make handoff`` that of release
1.1.1 in ``build/handoff``, in the form of the Integration Notes, section
2. ``make handoff-check`` read each back within 2 ps of sign-off in both
modes with every register clocked (48 slacks each, run release-1.5). The
parasitics are the sign-off command's extraction, whose header holds the
date of the run, so their checksums differ from run to run. The documents
in a set are those of the commit that builds it, so the release run's
sets carry the Integration Notes of commit 4923e1d, before their update
for these releases. The checksums of the release run's set of release
1.5 are listed below.

===================================  ==================
File                                 SHA-256 (first 16)
===================================  ==================
FIGURES.txt                          31e5cf352725c334
lgt_part/lgt_part.def                99eeec4bb21ef7ed
lgt_part/lgt_part.gds                16bc12255ce7a14e
lgt_part/lgt_part.lef                48b7d11d679e28fd
lgt_part/lgt_part.v                  3b66ac006bac2377
lgt_part/lgt_part_fast.lib           f41d2c0c6abe33e8
lgt_part/lgt_part_slow.lib           6e7e796c0fd3536a
lgt_part/lgt_part_typical.lib        1940ede6dc3b4ecc
lgt_tile/lgt_tile.def                657c2257cf3c59dc
lgt_tile/lgt_tile.gds                9a11969b38c52bf6
lgt_tile/lgt_tile.lef                badae56c73f9778b
lgt_tile/lgt_tile.v                  cce6fbdd883211f5
lgt_tile/lgt_tile_fast.lib           a656261b96108fd9
lgt_tile/lgt_tile_func_fast.sdc      4d999d2610a1a54f
lgt_tile/lgt_tile_func_slow.sdc      d41e59ef06108c71
lgt_tile/lgt_tile_func_typical.sdc   21181b4c9ec4139e
lgt_tile/lgt_tile_shift_fast.sdc     d32685c5dc4dac09
lgt_tile/lgt_tile_shift_slow.sdc     0a5cc830f08034d2
lgt_tile/lgt_tile_shift_typical.sdc  795f3dbc2ef6719d
lgt_tile/lgt_tile_slow.lib           185cd407e69c7bfa
lgt_tile/lgt_tile_typical.lib        fb2da69766f41d3b
===================================  ==================

The partition's files other than its parasitics are those of release
1.4, byte for byte. In the set of release 1.1.1 the tile's GDS is
``44863142`` and its LEF ``badae56c``, release 1.0's.
