.. ----------------------------------------------------------------------
.. grade-03-grid.rst    Power grid of the grade at both levels
.. ----------------------------------------------------------------------

==========================================
Run grade-03: power grid of the grade
==========================================

At the grade's power the partition of run grade-02 dropped 0.994% (VDD)
against its 1% share, and the first top of the grade 2.0437% (VSS)
against its 2%, both in runs of the sign-off command's ``ir`` check::

  fail drop/VSS: 2.0437 % (at most 2), 14.3 mV at u_part_e3 (581.057, 49.03)

Partition
=========

The worst VDD node lay at (67.392, 34.56) um, at the east edge of the
logic band. The core's M5 stripes start with VSS, so the VDD rails end
only 2.86 um short of the edge, and the node is fed by the M5 VDD stripe
at x = 65.064 um. That stripe draws 601 uA from the M6 VDD stripe at
y = 40.6 um, the most of any VDD stripe, and carries 344 uA of it 6 um
south to the band's bottom row, where no M6 VDD stripe lies. The run
costs 5.4 mV of the 6.96 mV. The grade's M5 core stripes are 0.216 um
wide, the next width of the kit's table, with their centres and pitch
kept, which takes the stripe's resistance to 0.56 times.

==========================  ================  ================
Figure (``--only ir``)      M5 0.120 um       M5 0.216 um
==========================  ================  ================
Drop, VDD                   0.994%, 6.96 mV   0.634%, 4.44 mV
Drop, VSS                   0.832%, 5.83 mV   0.693%, 4.85 mV
Worst VDD node (um)         67.392, 34.56     67.392, 35.10
Worst VSS node (um)         0.648, 56.97      0.648, 51.03
Setup slack, flow           +6.4 ps           +4.5 ps
Hold slack, flow            +10.9 ps          +10.6 ps
==========================  ================  ================

The VSS stripe at the west edge (x = 0.264 um) has a single M5 to M6 via,
at y = 44.9 um, since the partition's west-edge M6 pins block the others.
That is why the worst VSS node sits on the west edge.

The partition with the wider stripes passed its own sign-off, whose DRC
draw of windows held none of the stacks on them. The tile's sign-off drew
windows over the partitions and failed::

  fail rule/M4.W.3: 4821 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (281.12, 74.17) in lgt_tile, (283.40, 74.17) in lgt_tile, (283.52, 74.17) in lgt_tile and 4818 more; stock blocks have none

The markers lie on the widened stripes of ``u_part_w0`` (partition x =
65.12 and 67.40 um). On a 0.216 um stripe the grid builder's M2 to M5
stack uses an M4 pad of 0.120 by 0.096 um, and 0.096 um is four times the
M4 minimum width; on a 0.120 um stripe the pad is 0.024 um tall. Limiting
the stack's rows or columns and barring that via in the connection left
the pad as it was, and the M5 width table allows nothing between 0.120 and
0.216 um. The wider stripes were dropped: the partition keeps the grid of
the 1.5 GHz grade, at 0.994% against its 1% share, which is listed open.

Top
===

The drop peaks on VSS in the east end partition, where the outermost VSS
bump column stands 26 um inside the die edge and the current runs along
the M8 straps. M9 and the M8 straps that reach the die edges are part of
the tile's power pins, which stay those of release 1.1, and M8 may be at
most 2 um wide. A denser M8 (1.7 um every 5.4 um) changed the power pins
and failed the pin comparison, so it was dropped. The grid builder drops
an inner strap closer than about 1.25 um to the 2 um straps, which leaves
room for one strap in each 4.8 um gap between the pairs. The grade adds a
0.9 um VSS strap there, ending 1 um short of both die edges, which raises
the VSS conductance of M8 by 1.45 times and leaves VDD as it is. The pin
comparison passes on all 1,109 pins.

A top run of the ``ir`` check without a partition report of the same
layout loads the partitions with 0 W, so the top's figure at the grade's
power comes from a whole sign-off. The flow's own estimate, which loads
each partition with the fixed 26.1 mW of run part-07, fell from 1.56% to
1.30% on VSS with the strap. The top's sign-off with the strap measured
1.837% (12.86 mV) against the 2.044% of run grade-02; its ``ir`` check
loads each partition at its pins, so the partition's own grid does not
enter that figure.

The release layouts were rebuilt after the change and kept their GDS
checksums (1a138bae, ff8502b3, 32b2121b).
