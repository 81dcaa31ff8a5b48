.. ----------------------------------------------------------------------
.. lp-04-signoff.rst    Sign-off of the low-power base
.. ----------------------------------------------------------------------

=========================================
Run lp-04: sign-off of the low-power base
=========================================

The low-power base was built with ``make GRADE=1g6_lp part-finish
part-abstract tile-finish`` from the settings of run lp-03, run n, with
two further changes that its first sign-off runs called for. The
partition's routing check found one V5 cut spacing on ``psum_out[242]``
at (67.068, 70.512) um, which the router's report listed but its count
missed; the trim stage now routes again each net that the detailed route
left a violation on, and the partition came out clean. The first top's
hold repair padded 66 of the channel nets between partitions, which the
bus-plan check refused; the top now keeps those nets from repair, and
its hold pads stand in the slab.

Both levels were then signed off with ``--record``, the partition first
(``runs/signoff/lgt_part_1g6_lp.txt`` and ``lgt_tile_1g6_lp.txt``).

===============================  ==================  ==================
Figure                           lgt_part_1g6_lp     lgt_tile_1g6_lp
===============================  ==================  ==================
Verdict                          SIGNOFF PASS (28)   SIGNOFF PASS (29)
Power, typical, workload         26.020 mW           221.595 mW
Goal                             at most 26.26 mW    at most 221.7 mW
Setup, slow                      +16.1 ps            +20.7 ps
Hold, fast                       +11.4 ps            +9.7 ps
Static drop                      0.593%              1.716%
Cells placed                     16,599              16,491
Cell area                        2,524 um2           2,577 um2
===============================  ==================  ==================

The partition's power by unit, with base-04's, is below in mW
(``make GRADE=1g6_lp power-breakdown``).

============================  =========  =========  =========
Unit                          Base-04    lp-04      Change
============================  =========  =========  =========
Port buffers                  3.731      2.342      -1.389
Builder lanes                 2.812      2.844      +0.032
Lookup engines                2.721      2.596      -0.125
Clock tree                    2.003      1.676      -0.327
SRAMs (view) and drivers      1.778      1.712      -0.066
Partition adder tree          1.124      1.260      +0.136
Activation and build staging  0.520      0.524      +0.004
Code and row staging          0.238      0.231      -0.007
Spares, scan ports            0.039      0.034      -0.005
Total beyond the SRAMs        14.965     13.220     -1.745
============================  =========  =========  =========

The cut beyond the assumed SRAM figure is 11.7% in the partition. The
adder tree gained 0.136 mW, on its repair buffers towards the own sums'
weaker output buffers.

The top's own cells take 13.439 mW, against 12.865 mW in base-04 (run
lp-01): its hold pads grew from 1.075 to 1.446 mW, since they now stand
in the slab and the partitions' clock arrives about 50 ps later, and its
tree from 2.332 to 2.561 mW, which balances the top's registers against
that later arrival. The tile's 221.595 mW counts each partition at its
run's 26.020 mW. Beyond the assumed SRAM figure the tile takes
119.195 mW against 132.58 mW, a cut of 10.1%, and the partition 11.7%.

With the through slots counted by instance (``make GRADE=1g6_lp
through-power``), the through bits' port buffers and wires take
1.810 mW of the partition, 0.603 mW a pair of one code and one sum slot
(0.945 mW in base-04), and the tile takes 214.356 mW against
223.642 mW in base-04.

Flat timing of both levels (``make GRADE=1g6_lp flat-timing``) passed in
both modes at both corners with all 28,967 register clock pins clocked:
setup +13.1 ps on the lane path (``digit_nonzero_q`` to ``wdata_q`` in
``u_part_w1``), +21.1 ps from the weight-code ports, hold +9.8 ps (a
spare flop's scan input) and +10.9 ps from the ports at the fast corner.
The ``hclk`` spare flops' clock arrives at 64.5 to 65.4 ps, inside the
64.5 to 66.2 ps of the other 147 ``hclk`` registers (``make
GRADE=1g6_lp hclk-spares``).

Own checks run on this build: the four-state reset simulation, the
floorplan and bus-plan checks of both levels with their fault runs,
scan shift of both levels with their fault runs, equivalence of both
levels, the spare figures and their faults, and flat timing passed. The
flow gate of the partition (``make GRADE=1g6_lp gates-part``) fails: the
flow's own timer reads the through sums 6.2 ps short at its finish,
where sign-off reads +16.1 ps (run lp-02 gives the cause). The gate is
kept as it is and listed open.

Not run
=======

Not every DRC window was drawn. The partition's whole run and eight
seeds of the deck (``make drc-seeds-part-1g6_lp``, seeds 1 to 4 and 6
to 9, seed 5 cut short) drew 61 of its 70 windows, and the tile's draws
over the instances add none of the other nine (``make
drc-part-in-tile-1g6_lp``). The tile was drawn by its sign-off run
alone, 137 of its 682 windows. No drawn window holds a judged marker.
The lower-left corners of the partition's undrawn windows are (0, 0),
(0, 77.8), (29.2, 9.7), (29.2, 19.4), (29.2, 68.0), (29.2, 77.8),
(29.2, 87.5), (58.3, 0) and (58.3, 87.5) um.
