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
(``lgt_part.gds`` 1a138bae, ``lgt_tile.gds`` ff8502b3): partition seeds
1 to 25, and tile seeds 1 to 73. Every run passed with no
judged marker.

The reports do not list the windows that a seed drew, but each run keeps
the clip of every window it checked (``drc/windowN.gds``).
``scripts/drc_windows.py`` places each clip on the die's grid by the
extent of its clipped routing layers, checks that the count of windows
matches the report, lists the windows never drawn and the windows drawn
by the fewest runs, and fails while a window is left. The draw is not
uniform: windows that hold little are drawn far less often. The tables
below, made by ``make drc-windows-part`` and ``make drc-windows-tile``
after the last draw, list the runs in the order of their seeds.

1. Partition
============

Seeds 1 to 25 and the whole run part-07:

::

  die cut into 7 x 10 windows of 9.720 x 9.720 um (70)
  run                       drawn   new  covered  result
  lgt_part                     36    36       36  pass, 0 markers
  drc-part-s1                  36    16       52  pass, 0 markers
  drc-part-s2                  36     5       57  pass, 0 markers
  drc-part-s3                  36     2       59  pass, 0 markers
  drc-part-s4                  36     0       59  pass, 0 markers
  drc-part-s5                  36     0       59  pass, 0 markers
  drc-part-s6                  36     2       61  pass, 0 markers
  drc-part-s7                  36     0       61  pass, 0 markers
  drc-part-s8                  36     1       62  pass, 0 markers
  drc-part-s9                  36     0       62  pass, 0 markers
  drc-part-s10                 36     1       63  pass, 0 markers
  drc-part-s11                 36     0       63  pass, 0 markers
  drc-part-s12                 36     0       63  pass, 0 markers
  drc-part-s13                 36     1       64  pass, 0 markers
  drc-part-s14                 36     0       64  pass, 0 markers
  drc-part-s15                 36     0       64  pass, 0 markers
  drc-part-s16                 36     0       64  pass, 0 markers
  drc-part-s17                 36     0       64  pass, 0 markers
  drc-part-s18                 36     0       64  pass, 0 markers
  drc-part-s19                 36     0       64  pass, 0 markers
  drc-part-s20                 36     0       64  pass, 0 markers
  drc-part-s21                 36     1       65  pass, 0 markers
  drc-part-s22                 36     0       65  pass, 0 markers
  drc-part-s23                 36     0       65  pass, 0 markers
  drc-part-s24                 36     0       65  pass, 0 markers
  drc-part-s25                 36     0       65  pass, 0 markers

  fewest draws in 26 runs (lower-left corner in um: runs that drew it):
    (29.2, 19.4): 0
    (29.2, 77.8): 0
    (29.2, 87.5): 0
    (58.3, 0.0): 0
    (58.3, 87.5): 0
    (29.2, 9.7): 1
    (0.0, 0.0): 2
    (0.0, 68.0): 2

  NOT COVERED: 5 of 70 windows, lower-left corners in um: (29.2, 19.4), (29.2, 77.8), (29.2, 87.5), (58.3, 0.0), (58.3, 87.5)

The five partition windows left lie over SRAMs. The tile's GDS holds the
partition's in eight instances, so a tile window drawn over an instance
runs the deck on the partition's shapes there. ``make drc-part-in-tile``
takes the tile's drawn windows back into the partition through every
instance and finds all five covered, so every part of the partition's
layout has been through the deck at least once (summary lines of its
output, with all 74 tile runs):

::

  partition: 65 of 70 windows drawn by 26 runs
  tile: 682 of 682 windows drawn by 74 runs
  partition window at (29.2, 19.4) um: covered by the tile's draws over the instances
  partition window at (29.2, 77.8) um: covered by the tile's draws over the instances
  partition window at (29.2, 87.5) um: covered by the tile's draws over the instances
  partition window at (58.3, 0.0) um: covered by the tile's draws over the instances
  partition window at (58.3, 87.5) um: covered by the tile's draws over the instances
  undrawn area of the partition: 0.0 of 6613.5 um2
  COVERED: every partition window drawn by a partition run or by the tile's runs over its instances

2. Tile
=======

Seeds 1 to 73 and the whole run tile-05. A draw took about
7 minutes at 14 jobs alone, and 8 to 10 minutes at 7 or 8 jobs with two
draws side by side (seeds 14 to 73):

::

  die cut into 62 x 11 windows of 9.955 x 9.352 um (682)
  run                       drawn   new  covered  result
  lgt_tile                    137   137      137  pass, 0 markers
  drc-tile-s1                 137    73      210  pass, 0 markers
  drc-tile-s2                 137    54      264  pass, 0 markers
  drc-tile-s3                 137    62      326  pass, 0 markers
  drc-tile-s4                 137    51      377  pass, 0 markers
  drc-tile-s5                 137    38      415  pass, 0 markers
  drc-tile-s6                 137    31      446  pass, 0 markers
  drc-tile-s7                 137    28      474  pass, 0 markers
  drc-tile-s8                 137    24      498  pass, 0 markers
  drc-tile-s9                 137    29      527  pass, 0 markers
  drc-tile-s10                137    21      548  pass, 0 markers
  drc-tile-s11                137    18      566  pass, 0 markers
  drc-tile-s12                137    11      577  pass, 0 markers
  drc-tile-s13                137    15      592  pass, 0 markers
  drc-tile-s14                137    10      602  pass, 0 markers
  drc-tile-s15                137     6      608  pass, 0 markers
  drc-tile-s16                137     4      612  pass, 0 markers
  drc-tile-s17                137     6      618  pass, 0 markers
  drc-tile-s18                137    11      629  pass, 0 markers
  drc-tile-s19                137     6      635  pass, 0 markers
  drc-tile-s20                137     7      642  pass, 0 markers
  drc-tile-s21                137     6      648  pass, 0 markers
  drc-tile-s22                137     4      652  pass, 0 markers
  drc-tile-s23                137     4      656  pass, 0 markers
  drc-tile-s24                137     2      658  pass, 0 markers
  drc-tile-s25                137     1      659  pass, 0 markers
  drc-tile-s26                137     3      662  pass, 0 markers
  drc-tile-s27                137     1      663  pass, 0 markers
  drc-tile-s28                137     3      666  pass, 0 markers
  drc-tile-s29                137     3      669  pass, 0 markers
  drc-tile-s30                137     0      669  pass, 0 markers
  drc-tile-s31                137     1      670  pass, 0 markers
  drc-tile-s32                137     2      672  pass, 0 markers
  drc-tile-s33                137     1      673  pass, 0 markers
  drc-tile-s34                137     0      673  pass, 0 markers
  drc-tile-s35                137     1      674  pass, 0 markers
  drc-tile-s36                137     0      674  pass, 0 markers
  drc-tile-s37                137     1      675  pass, 0 markers
  drc-tile-s38                137     1      676  pass, 0 markers
  drc-tile-s39                137     1      677  pass, 0 markers
  drc-tile-s40                137     0      677  pass, 0 markers
  drc-tile-s41                137     1      678  pass, 0 markers
  drc-tile-s42                137     0      678  pass, 0 markers
  drc-tile-s43                137     2      680  pass, 0 markers
  drc-tile-s44                137     0      680  pass, 0 markers
  drc-tile-s45                137     0      680  pass, 0 markers
  drc-tile-s46                137     0      680  pass, 0 markers
  drc-tile-s47                137     0      680  pass, 0 markers
  drc-tile-s48                137     0      680  pass, 0 markers
  drc-tile-s49                137     0      680  pass, 0 markers
  drc-tile-s50                137     0      680  pass, 0 markers
  drc-tile-s51                137     0      680  pass, 0 markers
  drc-tile-s52                137     0      680  pass, 0 markers
  drc-tile-s53                137     1      681  pass, 0 markers
  drc-tile-s54                137     0      681  pass, 0 markers
  drc-tile-s55                137     0      681  pass, 0 markers
  drc-tile-s56                137     0      681  pass, 0 markers
  drc-tile-s57                137     0      681  pass, 0 markers
  drc-tile-s58                137     0      681  pass, 0 markers
  drc-tile-s59                137     0      681  pass, 0 markers
  drc-tile-s60                137     0      681  pass, 0 markers
  drc-tile-s61                137     0      681  pass, 0 markers
  drc-tile-s62                137     0      681  pass, 0 markers
  drc-tile-s63                137     0      681  pass, 0 markers
  drc-tile-s64                137     0      681  pass, 0 markers
  drc-tile-s65                137     0      681  pass, 0 markers
  drc-tile-s66                137     0      681  pass, 0 markers
  drc-tile-s67                137     0      681  pass, 0 markers
  drc-tile-s68                137     0      681  pass, 0 markers
  drc-tile-s69                137     0      681  pass, 0 markers
  drc-tile-s70                137     1      682  pass, 0 markers
  drc-tile-s71                137     0      682  pass, 0 markers
  drc-tile-s72                137     0      682  pass, 0 markers
  drc-tile-s73                137     0      682  pass, 0 markers

  fewest draws in 74 runs (lower-left corner in um: runs that drew it):
    (467.9, 74.8): 1
    (378.3, 18.7): 2
    (477.8, 28.1): 2
    (527.6, 84.2): 2
    (19.9, 28.1): 3
    (49.8, 18.7): 3
    (59.7, 9.4): 3
    (79.6, 28.1): 3
    (139.4, 0.0): 3
    (238.9, 84.2): 3

  COVERED: all 682 windows drawn at least once

Every one of the tile's 682 windows was drawn at least once, in 74 runs,
none with a judged marker. The last window left after seed 67, (467.9,
74.8) to (477.8, 84.2) um, lies across the channel between partitions
``u_part_e1`` and ``u_part_e2`` (x 472.4 to 475.6 um) and the edges of
both instances; seed 70 drew it and passed. Its top-level shapes,
counted once in the tile's GDS outside the partition cells by a KLayout
query typed for this record (not kept in the repository), are the supply
mesh alone: 1 shape on M6, 21 V6, 5 M7, 175 V7, 5 M8, 504 V8, 4 M9 and 2
M9 pin shapes, and the die boundary. Seeds 71 to 73 had started before
seed 70 ended and were left to finish.

The draw is weighted: the windows that hold little were drawn by 1 to 3
of the 74 runs, while some windows were drawn by every run; a window was
drawn 14.9 times on average (counted with the functions of
``scripts/drc_windows.py`` over the same 74 folders). Every window of both
dies has now been through the deck, on the GDS of runs part-07 and
tile-05.
