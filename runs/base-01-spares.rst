.. ----------------------------------------------------------------------
.. base-01-spares.rst    First placements of the base with spares
.. ----------------------------------------------------------------------

=====================================================
Run base-01: spare sets, chains by leaf and pad trims
=====================================================

The spare sets of the Tile Specification, section 14, were placed into
the 1.6 GHz grade's layouts of both levels (flow/common/spares.tcl) after
global placement, fixed and held as dont_touch, the flops joining the
chains of their clock. Each build below ran to GDS in under two minutes
a level.

Partition
=========

With its eight sets (168 cells, 1.0%) the partition's first build grew
by 734 cells instead of 168. The tree's repair put 1,397 hold buffers in
place of 1,056, and 997 of them sat on scan inputs: a shift hop between
flops of two leaf buffers sees the skew between them at the fast corner.
The partition reached 76.0% in the flow's table and -3.3 ps of setup.

==========================================  ===========  ===========  ===========  ===========
Partition, flow figures                     release 1.2  spares       by mean      by tour
                                                                      position
==========================================  ===========  ===========  ===========  ===========
Cells at the finish                         17,017       17,751       16,837       16,853
Hold buffers / on scan inputs               1,352 / 653  1,820 / 997  927 / 84     927 / 132
Leaf changes along the chains               -            1,318        184          184
Chain length, um                            -            1,096-1,304  2,241-2,954  1,132-1,555
Longest hop, um                             -            10-36        73-93        31-83
Utilization, flow's table                   74.9%        76.0%        74.9%        74.9%
==========================================  ===========  ===========  ===========  ===========

The chains are therefore regrouped by clock leaf once the tree is built
(flow/common/scan_reorder.tcl). Ordering the leaves by the mean position
of their flops doubled the chains, since a leaf's flops may lie in lanes
far apart (Design Review R3); the leaves are now toured nearest first
from the chain's head, the last flop's leaf kept for the end. The one long
hop a chain keeps, back to that leaf, is buffered by repair. The
floorplan check reads 74.5% placed with the spares, as release 1.2 did
without them, and traces all four chains with their spare flops.

Sign-off read the partition's setup 7.7 to 9.7 ps under the flow on the
weight-code inputs, whose paths carry two or three hold pads: its mean
clock arrival, the reference of the port budgets, lay 7 ps later. Setup
is now repaired to 8 ps at global route, and a trim stage after routing
(flow/common/pads.tcl) takes out one pad an end, or makes a BUFx4 pad a
BUFx2, where the routed hold at the fast corner keeps the flow's 12-ps
margin without it, on ends whose setup lies under 16 ps.

===========================  ==============  ==============  ==============
Partition, sign-off slack    no trim         trim of ends    trim of ends
                                             under 8 ps      under 16 ps
===========================  ==============  ==============  ==============
Setup                        -10.8 ps        -0.5 ps         +12.5 ps
Hold                         -               +12.1 ps        +12.1 ps
Pads taken out / made BUFx2  -               14 / 0          26 / 2
===========================  ==============  ==============  ==============

These were trial layouts on the release grid; the base of run base-04 has
the grid of run base-03, on which the trim found nothing to take out
(setup at the weight-code ends +11.7 ps in the flow, sign-off +16.9 ps).

Top
===

The top takes twelve ``clk`` sets on a 3 by 4 grid over the slab, two
``hclk`` sets over the register file and eight spare buffers beside the
north-edge pin groups (310 cells, 2.0%). Sets placed by the majority of
the registers within 8 um of their point all took ``clk``, since the slab
around the register file is mostly ``clk`` logic, so the two ``hclk`` sets
name their clock. The top's first build with spares routed clean with
+23.5 ps setup and +9.5 ps hold in the flow.

Structure allowances
====================

A configuration with an allowance of ``constant_output`` for ``spare_p*``
failed the ``structure`` check (run ``--only structure``)::

  fail listed: 1 [[allow]] names that match no finding: constant_output spare_p*

The spares raise no finding of their own, so the configurations list
none (Design Review R5).
