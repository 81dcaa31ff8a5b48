.. ----------------------------------------------------------------------
.. base-03-grid.rst    Partition grid of the base
.. ----------------------------------------------------------------------

=======================================
Run base-03: partition grid of the base
=======================================

Release 1.2's partition dropped 0.994% of its 1% share (VDD), worst at the
east edge of the logic band (67.39, 34.56 um). In the band over the three
memory columns the core M5 stripes stop at the memory halos, so they draw
only on the M6 stripes inside the band, the nearest VDD one 6 um above
the band's lowest VDD row, and a via onto M6 holds only two cuts on a
0.120-um stripe. Release 1.2 tried wider M5 stripes (0.216 um), whose
stacks put 0.096-um M4 pads that break M4.W.3 (run grade-03).

The base keeps the 0.120-um width and adds one M5 stripe between each
two core stripes over the band's memory columns, at half the core pitch
(``pdn_m5_band`` in ``flow/lgt_part/settings.tcl``, 1.6 GHz grade only).
The logic columns keep the release pitch, and their stripes run on over
the memory bands to more M6 stripes. The partition's pins and the top's
grid are unchanged.

=======================  ==============  ==============  ==============
Drop (``ir`` check)      release grid    band stripes,   base (run
                         (run grade-04)  no spares       base-04)
=======================  ==============  ==============  ==============
VDD                      0.994%          0.614%          0.595%
VSS                      0.832%          0.551%          0.518%
Worst VDD node (um)      67.39, 34.56    0.65, 62.64     0.65, 62.64
=======================  ==============  ==============  ==============

Windows drawn
=============

The sign-off command draws 36 of the partition's 70 windows (10 um) a run,
and a seed draws another sample. On the base's partition the sign-off run
and three seeds (``make drc-seeds-part-1g6 DRC_SEEDS='1 2 3'``) drew 58
windows, with no judged marker; further seeds drew two new windows or
fewer each on the partition without spares. The top's sign-off draws
windows over the eight partition instances too, which
``make drc-part-in-tile-1g6`` maps back into the partition::

  die cut into 7 x 10 windows of 9.720 x 9.720 um (70)
  lgt_part_1g6 36 / drc-part-1g6-s1 +14 / s2 +6 / s3 +2: 58 covered, pass, 0 markers
  NOT COVERED: 12 partition windows in neither the partition's nor the tile's draws

Every window over the logic band, which holds the added stripes and all
their stacks, was drawn with no marker. The twelve windows never drawn
lie over the memory columns of the two memory bands (x 0 to 9.7, 29.2 to
38.9 and 58.3 to 68.0 um, y 0 to 29.2 and 68.0 to 97.2 um), where the
memories are black boxes and the grid is the memory grid of release 1.1,
unchanged. They were left open here: more seeds draw these windows
rarely, and no run of the deck was made outside the sign-off command.
Run base-05 drew them all with further seeds, with no judged marker.
