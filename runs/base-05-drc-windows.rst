.. ----------------------------------------------------------------------
.. base-05-drc-windows.rst    Every window of the base partition drawn
.. ----------------------------------------------------------------------

==================================================
Run base-05: every window of the base partition
==================================================

Run base-03 left 12 of the base partition's 70 DRC windows undrawn, over
the memory columns of its two memory bands. On the build of run
release-1.3 (commit b958794; partition GDS ``25b60deb`` and base tile GDS
``1a70091c``, those of run base-04), the sign-off command's DRC check was
run again with 30 seeds on the partition (``make drc-seeds-part-1g6
DRC_SEEDS='1 2 ... 30'``, three or two runs side by side at 4 jobs,
about 6 minutes each) and with 5 seeds on the base tile (``make
drc-seeds-tile-1g6 DRC_SEEDS='1 2 3 4 5'``, at 5 jobs, about 25 minutes
each beside the partition's runs), each with its own output folder. Two further runs (partition seed
31, tile seed 6) were stopped once every window was drawn, and their
folders removed; they count nowhere below.

Every run passed with no judged marker. ``make drc-windows-part-1g6``
lists the partition's own draws::

  die cut into 7 x 10 windows of 9.720 x 9.720 um (70)
  run                       drawn   new  covered  result
  lgt_part_1g6                 36    36       36  pass, 0 markers
  drc-part-1g6-s1              36    14       50  pass, 0 markers
  drc-part-1g6-s2              36     6       56  pass, 0 markers
  drc-part-1g6-s3              36     2       58  pass, 0 markers
  drc-part-1g6-s6              36     2       60  pass, 0 markers
  drc-part-1g6-s8              36     1       61  pass, 0 markers
  drc-part-1g6-s13             36     1       62  pass, 0 markers
  drc-part-1g6-s15             36     1       63  pass, 0 markers
  drc-part-1g6-s21             36     2       65  pass, 0 markers
  drc-part-1g6-s26             36     1       66  pass, 0 markers
  drc-part-1g6-s27             36     1       67  pass, 0 markers
  drc-part-1g6-s30             36     1       68  pass, 0 markers
  (the 19 other seeds drew no new window, each with 0 markers)
  NOT COVERED: 2 of 70 windows, lower-left corners in um: (29.2, 77.8), (29.2, 87.5)

The partition's own draws reach the memory columns rarely: the last new
windows came one in five to ten seeds. The two left are drawn by the
tile's runs over the partition instances, which ``make
drc-part-in-tile-1g6`` maps back into the partition::

  partition: 68 of 70 windows drawn by 31 runs
  tile: 417 of 682 windows drawn by 6 runs
  partition window at (29.2, 77.8) um: covered by the tile's draws over the instances
  partition window at (29.2, 87.5) um: covered by the tile's draws over the instances
  undrawn area of the partition: 0.0 of 6613.5 um2

  COVERED: every partition window drawn by a partition run or by the tile's runs over its instances

Every window of the base partition has now been drawn by the deck at
least once, none with a judged marker; the memory columns, whose grid is
release 1.1's, hold no marker either.

Base tile
=========

The base tile's own windows were then drawn with 12 further seeds (6 to
17, two runs side by side at 7 jobs, about 10 minutes each), again each
with its own output folder. Every run passed with no judged marker, and
the die is not yet covered (``make drc-windows-tile-1g6``, which fails
while a window is left)::

  die cut into 62 x 11 windows of 9.955 x 9.352 um (682)
  run                       drawn   new  covered  result
  lgt_tile_1g6                137   137      137  pass, 0 markers
  drc-tile-1g6-s1             137    72      209  pass, 0 markers
  drc-tile-1g6-s2             137    56      265  pass, 0 markers
  drc-tile-1g6-s3             137    63      328  pass, 0 markers
  drc-tile-1g6-s4             137    51      379  pass, 0 markers
  drc-tile-1g6-s5             137    38      417  pass, 0 markers
  drc-tile-1g6-s6             137    30      447  pass, 0 markers
  drc-tile-1g6-s7             137    30      477  pass, 0 markers
  drc-tile-1g6-s8             137    23      500  pass, 0 markers
  drc-tile-1g6-s9             137    28      528  pass, 0 markers
  drc-tile-1g6-s10            137    19      547  pass, 0 markers
  drc-tile-1g6-s11            137    20      567  pass, 0 markers
  drc-tile-1g6-s12            137    10      577  pass, 0 markers
  drc-tile-1g6-s13            137    15      592  pass, 0 markers
  drc-tile-1g6-s14            137    10      602  pass, 0 markers
  drc-tile-1g6-s15            137     6      608  pass, 0 markers
  drc-tile-1g6-s16            137     4      612  pass, 0 markers
  drc-tile-1g6-s17            137     6      618  pass, 0 markers
  NOT COVERED: 64 of 682 windows

618 of the base tile's 682 windows are drawn, none with a judged marker;
64 stay undrawn, and the last runs drew 4 to 6 new windows each. Release
1.0's tile needed 74 runs to draw every window (run drc-01). The metal
revision's rerouted nets cross 2 windows, both drawn (run metal-01).
