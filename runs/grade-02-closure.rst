.. ----------------------------------------------------------------------
.. grade-02-closure.rst    Least input delays, release pins, clock drops
.. ----------------------------------------------------------------------

======================================================
Run grade-02: least input delays, pins and clock drops
======================================================

Three changes took the grade from run grade-01 to a layout that passes
its flow gates, flat timing and the floorplan check at both levels.

Least input delays
==================

Every data input of a partition is driven by a register, in the top or in
a partition, directly or through feedthroughs. The grade gives
``code_in``, ``psum_in``, ``act_in`` and ``bld_in`` a least input delay of
15 ps (Partition Port Budgets, section 9), which the launching register's
clock-to-output of about 31 ps at the fast corner covers. Hold repair then
leaves the feedthroughs alone. With the delay on the passed slots only,
the own code slot still took three pads (``code_q[35]`` at -0.1 ps), so
it went on every data input. The partition reached +6.4 ps.

Release pins
============

The tile's pin placer put 949 of the 1,107 signal pins of the grade
elsewhere than release 1.1 (another layer or place), because it follows
the netlist. The grade now places every signal pin from a list generated
from the release tile's LEF (``flow/lgt_tile/release_pins.tcl``). The
first try with ``place_pin`` left 466 pins on M7 1 nm taller, because the
command rounds a centre on a half nm, so the shapes are drawn as given.
``make tile-lef-check-1g6`` then passes on all 1,109 pins and the outline
and fails on a copy with one pin moved by a track.

Clock drops
===========

On the tile with the release pins, the floorplan check failed on four
drops from the strip to the partitions' ``clk`` pins::

  FAIL  clock strip: net clknet_leaf_4_clk: on M4 along the strip, 7.527 um from x = 342.549 to 350.076 um at y = 98.088 um, not on M6

Their leaf buffers stood 6.5 to 7.8 um along the strip from the pin, and
the router reached the pin on M4, the fault that run tile-04 met at 1.5
GHz. In the grade's clock tree stage, each leaf buffer that drives one
partition pin alone now moves towards that pin as far as its 60-um hop
allows, and a load that then stands over a hop from its driver steps
back, with the rest of the tree locked. The first try without the second
step left one hop of 60.2 um.

Results
=======

The flow's own figures, flat timing (``make GRADE=1g6 flat-timing``) and
the own checks on the final layouts are listed below.

================================  ==============  ==============
Figure                            lgt_part        lgt_tile
================================  ==============  ==============
Setup slack, slow (flow)          +6.4 ps         +9.4 ps
Hold slack, fast (flow)           +10.9 ps        +9.6 ps
SLVT share                        21.4%           7.4%
Router violations                 0               0
Floorplan and bus-plan check      15 passed       16 passed
================================  ==============  ==============

Flat timing across both levels passed in both modes at both corners,
with every one of the 28,811 register clock pins clocked. On the tile
with the release pins and before the clock drops were moved, the worst
figures were::

  setup  registers      8.3  u_part_w3/g_engine[5].u_engine.lookup_q[34] -> u_part_w3/u_tree.sum_q[54]
  setup  from_ports    14.3  wc_data[222] -> u_code_input.codes_q[217]
  hold   from_ports     8.0  act_data[342] -> u_act_input.west_q[182]

The weight-code input path, which misses by 34 ps flat on the release
1.1 layouts at 625 ps, passes by 14.3 ps after the grade's own synthesis
and repair.

The partition's first whole sign-off (``lgt_part_1g6``) passed 28 checks,
with setup +12.1 ps, hold +3.4 ps, 27.9 mW and a drop of 0.994%, and
failed only the record check, which needs a recorded run. Its drop stands
0.006 points under the 1% share, which run grade-03 widens.
