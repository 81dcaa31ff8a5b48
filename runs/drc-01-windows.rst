.. ----------------------------------------------------------------------
.. drc-01-windows.rst    Further draws of the DRC deck's windows
.. ----------------------------------------------------------------------

======================================
Run drc-01: the dies' DRC windows
======================================

The sign-off deck checks a die of more than 36 windows of 10 um on a
sample of them (36 of the partition's 70 and 137 of the tile's 682), and
``--seed`` draws another sample. The drc check was run again with further
seeds, each with its own output folder (``make drc-seeds-part`` and
``drc-seeds-tile``), on the GDS of runs part-07 and tile-05
(``lgt_part.gds`` 1a138bae, ``lgt_tile.gds`` ff8502b3), 3 to 14 jobs
each, beside the other runs of the day. Every run passed with no judged marker.

The reports do not list the windows that a seed drew, but each run keeps
the clip of every window it checked (``drc/windowN.gds``).
``scripts/drc_windows.py`` places each clip on the die's grid by the
extent of its clipped routing layers, checks that the count of windows
matches the report, and lists the windows never drawn. The draw is not
uniform: windows that hold little but SRAM are drawn far less often, and
the partition's coverage reached 64 windows at seed 13 and 65 at seed
21, and seeds 22 to 25 added none. The tables below list the runs in the
order of their folder names.

Partition, seeds 1 to 25 and the whole run part-07 (``make
drc-windows-part``):

::

  die cut into 7 x 10 windows of 9.720 x 9.720 um (70)
  run                       drawn   new  covered  result
  lgt_part                     36    36       36  pass, 0 markers
  drc-part-s1                  36    16       52  pass, 0 markers
  drc-part-s10                 36     2       54  pass, 0 markers
  drc-part-s11                 36     2       56  pass, 0 markers
  drc-part-s12                 36     0       56  pass, 0 markers
  drc-part-s13                 36     3       59  pass, 0 markers
  drc-part-s14                 36     1       60  pass, 0 markers
  drc-part-s15                 36     0       60  pass, 0 markers
  drc-part-s16                 36     0       60  pass, 0 markers
  drc-part-s17                 36     1       61  pass, 0 markers
  drc-part-s18                 36     0       61  pass, 0 markers
  drc-part-s19                 36     0       61  pass, 0 markers
  drc-part-s2                  36     1       62  pass, 0 markers
  drc-part-s20                 36     0       62  pass, 0 markers
  drc-part-s21                 36     1       63  pass, 0 markers
  drc-part-s22                 36     1       64  pass, 0 markers
  drc-part-s23                 36     0       64  pass, 0 markers
  drc-part-s24                 36     0       64  pass, 0 markers
  drc-part-s25                 36     0       64  pass, 0 markers
  drc-part-s3                  36     0       64  pass, 0 markers
  drc-part-s4                  36     0       64  pass, 0 markers
  drc-part-s5                  36     0       64  pass, 0 markers
  drc-part-s6                  36     1       65  pass, 0 markers
  drc-part-s7                  36     0       65  pass, 0 markers
  drc-part-s8                  36     0       65  pass, 0 markers
  drc-part-s9                  36     0       65  pass, 0 markers
  
  NOT COVERED: 5 of 70 windows, lower-left corners in um: (29.2, 19.4), (29.2, 77.8), (29.2, 87.5), (58.3, 0.0), (58.3, 87.5)

The five partition windows left lie over SRAMs. The tile's GDS holds the
partition's in eight instances, so a tile window drawn over an instance
runs the deck on the partition's shapes there. ``make drc-part-in-tile``
takes the tile's drawn windows back into the partition through every
instance and finds all five covered, so every part of the partition's
layout has been through the deck at least once:

::

    --tile build/signoff/lgt_tile build/signoff/drc-tile-s1 build/signoff/drc-tile-s2 build/signoff/drc-tile-s21 build/signoff/drc-tile-s22 build/signoff/drc-tile-s3 build/signoff/drc-tile-s4 build/signoff/drc-tile-s5 build/signoff/drc-tile-s6 \
    --tile-def build/lgt_tile/finish/lgt_tile.def
  partition: 65 of 70 windows drawn by 26 runs
  tile: 503 of 682 windows drawn by 9 runs
  partition window at (29.2, 19.4) um: covered by the tile's draws over the instances
  partition window at (29.2, 77.8) um: covered by the tile's draws over the instances
  partition window at (29.2, 87.5) um: covered by the tile's draws over the instances
  partition window at (58.3, 0.0) um: covered by the tile's draws over the instances
  partition window at (58.3, 87.5) um: covered by the tile's draws over the instances
  undrawn area of the partition: 0.0 of 6613.5 um2
  
  COVERED: every partition window drawn by a partition run or by the tile's runs over its instances

Tile, seeds 1 to 12, 21 and 22 and the whole run tile-05 (``make
drc-windows-tile``), each draw taking about 20 minutes at 3 or 4 jobs and
7 minutes at 14:

::

  die cut into 62 x 11 windows of 9.955 x 9.352 um (682)
  run                       drawn   new  covered  result
  lgt_tile                    137   137      137  pass, 0 markers
  drc-tile-s1                 137    73      210  pass, 0 markers
  drc-tile-s10                137    58      268  pass, 0 markers
  drc-tile-s11                137    52      320  pass, 0 markers
  drc-tile-s12                137    36      356  pass, 0 markers
  drc-tile-s2                 137    43      399  pass, 0 markers
  drc-tile-s21                137    33      432  pass, 0 markers
  drc-tile-s22                137    28      460  pass, 0 markers
  drc-tile-s3                 137    37      497  pass, 0 markers
  drc-tile-s4                 137    27      524  pass, 0 markers
  drc-tile-s5                 137    20      544  pass, 0 markers
  drc-tile-s6                 137    18      562  pass, 0 markers
  drc-tile-s7                 137    12      574  pass, 0 markers
  drc-tile-s8                 137    17      591  pass, 0 markers
  drc-tile-s9                 137    13      604  pass, 0 markers
  
  NOT COVERED: 78 of 682 windows, lower-left corners in um: (10.0, 28.1), (10.0, 93.5), (19.9, 28.1), (19.9, 65.5), (19.9, 93.5), (29.9, 46.8), (39.8, 46.8), (49.8, 0.0), (49.8, 18.7), (49.8, 65.5), (49.8, 74.8), (59.7, 46.8), (69.7, 9.4), (79.6, 28.1), (89.6, 9.4), (89.6, 18.7), (89.6, 65.5), (99.6, 28.1), (109.5, 0.0), (119.5, 56.1), (119.5, 74.8), (129.4, 28.1), (139.4, 0.0), (139.4, 18.7) and 54 more

The tile is not covered: 78 of its 682 windows were never drawn. Of
these, 60 lie wholly inside a partition instance, whose own shapes are
covered above, so only the top's shapes over the partitions (the M8 and
M9 mesh and its vias) are unchecked there; 18 touch the slab, a channel,
the clock strip or the die edge. The last draws added about ten windows
each, and the windows that hold little are drawn least, so some ten to
twenty more draws (one to two hours at 14 jobs) would be needed. This
stays open (README, DRC row).
