.. ----------------------------------------------------------------------
.. release-1.0.rst    Release run of both levels from a clean clone
.. ----------------------------------------------------------------------

==========================
Run release-1.0: release
==========================

Commit 8523e99 was cloned into an empty folder with an empty build folder
and built by ``make signoff SO_JOBS=8``: both levels to GDS, the sign-off
command at both levels, the hand-off set with its read-back, and the own
checks. The sign-off command was then run with ``--release`` at both
levels, each with its own output folder. Started 22:30 UTC, ended 23:21
UTC on 15 cores, with further DRC draws of run drc-01 running beside it.

======================  =======  ========================================
Step                    Time     Result
======================  =======  ========================================
part-finish             65 s     PASS
part-abstract           8 s      PASS
tile-finish             68 s     PASS
signoff-part            466 s    SIGNOFF PASS, 28 checks
signoff-tile            963 s    SIGNOFF PASS, 29 checks
handoff                 73 s     PASS, 33 files with SHA256SUMS
handoff-check           52 s     PASS, 48 slacks agree with sign-off
handoff-check-fault     0 s      PASS (the comparison fails when shifted)
own-checks              54 s     PASS
release, lgt_part       369 s    SIGNOFF PASS, 28 checks
release, lgt_tile       962 s    SIGNOFF PASS, 29 checks
======================  =======  ========================================

The GDS and DEF of both levels are byte for byte those of runs part-07 and
tile-05 (``lgt_part.gds`` 1a138bae, ``lgt_tile.gds`` ff8502b3,
``lgt_tile.def`` 6004eeaf). The lock check is not applicable in the clone,
which holds no copy of the lock; the release's record check compared the
figures with runs/signoff.csv (16 and 17 items, all passed).

Every figure of the release runs equals that of runs part-07 and tile-05
but the mutant scores and the simulation time. A release counts the main
bench alone and redraws the mutants that it sets aside, so the release
gives 96.7% and 85.0% at both levels, with survivors 28, 93, 104 and 108
at the partition level and 23, 90, 99 and 107 at the tile level. These
are the survivors of the Verification Report, section 6: the extra bench
catches all of them but T107, and P93 is proven. The README named the
main bench's figures of the non-release runs (93.3%/80.0% and
90.0%/85.0%) and now gives the release's as well.

The read-back of the hand-off set (``make handoff-check``) in the clone
gave the slacks below, in ps, against the sign-off reports of the same
run. The functional mode agrees within 1.1 ps. In shift, the open timer
passes no clock through a clock gate whose test pin is held at 1, so
registers behind the gates are untimed there and its worst hold reads up
to 9.6 ps better.

::

  level     check                     sign-off  read-back    diff  state
  lgt_part  setup/func/FF                114.4      114.3    -0.1  agrees
  lgt_part  output_setup/func/FF          60.5       60.5    -0.0  agrees
  lgt_part  hold/func/FF                   7.5        7.5    -0.0  agrees
  lgt_part  output_hold/func/FF           26.0       26.0    -0.0  agrees
  lgt_part  setup/func/SS                 10.5       10.5    +0.0  agrees
  lgt_part  output_setup/func/SS          30.4       31.6    +1.1  agrees
  lgt_part  hold/func/SS                  25.0       25.0    -0.0  agrees
  lgt_part  output_hold/func/SS           44.3       44.3    +0.0  agrees
  lgt_part  setup/func/TT                 82.7       81.7    -0.9  agrees
  lgt_part  output_setup/func/TT          50.3       50.3    +0.0  agrees
  lgt_part  hold/func/TT                  12.7       12.6    -0.0  agrees
  lgt_part  output_hold/func/TT           32.4       32.4    -0.0  agrees
  lgt_part  setup/shift/FF              3376.1     3376.0    -0.1  agrees
  lgt_part  output_setup/shift/FF       1928.5     1928.5    -0.0  agrees
  lgt_part  hold/shift/FF                  7.5       12.3    +4.8  agrees
  lgt_part  output_hold/shift/FF          28.4       28.4    -0.0  agrees
  lgt_part  setup/shift/SS              3277.2     3276.0    -1.2  agrees
  lgt_part  output_setup/shift/SS       1893.9     1893.9    -0.0  agrees
  lgt_part  hold/shift/SS                 25.0       34.6    +9.6  agrees
  lgt_part  output_hold/shift/SS          49.4       49.4    +0.0  agrees
  lgt_part  setup/shift/TT              3343.6     3342.7    -0.9  agrees
  lgt_part  output_setup/shift/TT       1916.4     1916.4    -0.0  agrees
  lgt_part  hold/shift/TT                 12.7       19.8    +7.2  agrees
  lgt_part  output_hold/shift/TT          36.0       36.0    +0.0  agrees
  lgt_tile  setup/func/FF                 98.8       98.3    -0.5  agrees
  lgt_tile  output_setup/func/FF         237.3      237.3    -0.0  agrees
  lgt_tile  hold/func/FF                   7.8        7.8    -0.0  agrees
  lgt_tile  output_hold/func/FF           48.1       48.6    +0.5  agrees
  lgt_tile  setup/func/SS                 10.6       10.1    -0.5  agrees
  lgt_tile  output_setup/func/SS          81.8       82.3    +0.5  agrees
  lgt_tile  hold/func/SS                  26.6       26.6    -0.0  agrees
  lgt_tile  output_hold/func/SS          105.0      104.1    -0.9  agrees
  lgt_tile  setup/func/TT                 81.0       80.4    -0.7  agrees
  lgt_tile  output_setup/func/TT         180.8      180.1    -0.6  agrees
  lgt_tile  hold/func/TT                  14.9       14.9    -0.0  agrees
  lgt_tile  output_hold/func/TT           70.1       69.5    -0.6  agrees
  lgt_tile  setup/shift/FF              3714.2     3714.3    +0.1  agrees
  lgt_tile  output_setup/shift/FF       3790.5     3791.0    +0.5  agrees
  lgt_tile  hold/shift/FF                  7.8       10.6    +2.8  agrees
  lgt_tile  output_hold/shift/FF          45.5       46.2    +0.7  agrees
  lgt_tile  setup/shift/SS              3449.0     3448.5    -0.5  agrees
  lgt_tile  output_setup/shift/SS       3624.1     3625.1    +1.0  agrees
  lgt_tile  hold/shift/SS                 26.6       30.7    +4.0  agrees
  lgt_tile  output_hold/shift/SS         103.2      102.7    -0.5  agrees
  lgt_tile  setup/shift/TT              3618.5     3619.1    +0.6  agrees
  lgt_tile  output_setup/shift/TT       3730.6     3731.3    +0.7  agrees
  lgt_tile  hold/shift/TT                 14.9       18.7    +3.8  agrees
  lgt_tile  output_hold/shift/TT          66.8       66.3    -0.5  agrees
  
  slacks in ps; tolerance 2 ps, 10 ps in shift
  PASS: 48 slacks agree

Not checked in this run: the DRC deck ran on 36 of the partition's 70
windows and 137 of the tile's 682 with the default draw (further draws in
run drc-01); markers of the rules that stock blocks also break are not
judged; the SRAM views are typical only and their power is an estimate;
the top's drop is judged at the assumed bumps.
