.. ----------------------------------------------------------------------
.. index.rst    Table of layout and sign-off runs
.. ----------------------------------------------------------------------

=========
Run table
=========

Every run that decided something is listed below with its record. Setup
WNS and TNS are at the slow corner, hold at the fast corner, all with 5%
derates and the clock uncertainty of the limits. Flow figures come from
the flow's own reports; sign-off figures from the sign-off command's
extraction. Area is the standard-cell area without fill.

===========  ==========  ==========  ========  ========  ========  ========  ===  ==========  =============================
Run          Level       Stage       WNS (ps)  TNS (ps)  Hold(ps)  Overflow  DRC  Area (um2)  Record
===========  ==========  ==========  ========  ========  ========  ========  ===  ==========  =============================
part-01      lgt_part    place       +15.1     0         -16.3     -         -    2,524       part-01-first-placement
part-02      lgt_part    finish      -0.7      -1.8      +6.8      176 (1)   0    2,817       part-02-outline
part-03      lgt_part    sign-off    +6.6      0         +5.5      -         0    2,817       part-03-signoff
tile-01      lgt_tile    place       +32.5     0         +12.1     0         -    2,042       tile-01-first-placement
part-04      lgt_part    finish      +5.0      0         +7.9      332 (1)   0    2,658       part-04-grid-and-outline-rows
part-05      lgt_part    sign-off    +10.5     0         +7.5      -         0    2,658       part-05-signoff
tile-02      lgt_tile    sign-off    +52.9     0         -35.4     0         0    2,440       tile-02-first-signoff
part-06      lgt_part    sign-off    +10.5     0         +7.5      -         0    2,658       part-06-signoff-again
tile-03      lgt_tile    sign-off    +17.1     0         +8.8      0         0    2,384       tile-03-signoff
tile-04      lgt_tile    sign-off    +10.6     0         +7.8      0         0    2,415       tile-04-clock-strip (2)
part-07      lgt_part    sign-off    +10.5     0         +7.5      -         0    2,658       part-07-tile-05-signoff
tile-05      lgt_tile    sign-off    +10.6     0         +7.8      0         0    2,415       part-07-tile-05-signoff
flat-01      both        flat        +5.3      0         +7.9      -         -    -           flat-01-every-class
drc-01       both        drc         -         -         -         -         0    -           drc-01-windows
release-1.0  both        release     +10.6     0         +7.8      0         0    2,415       release-1.0 (3)
handoff-02   both        hand-off    -         -         -         -         -    -           handoff-02-shift-clock-gates
eco-01       lgt_tile    ECO         +12.5     0         +7.7      0         0    2,437       eco-01-saturated
release-1.1  both        release     +12.5     0         +7.7      0         0    2,437       release-1.1 (4)
grade-01     lgt_part    finish      -21.8     -1,410    +10.1     -         0    2,677       grade-01-trial (5)
grade-02     both        finish      +6.4      0         +9.6      -         0    2,643       grade-02-closure (5)
grade-03     both        ir          -         -         -         -         -    -           grade-03-grid (5)
grade-04     both        sign-off    +33.9     0         +9.1      0         0    2,419       grade-04-signoff (5)
release-1.2  both        release     +33.9     0         +9.1      0         0    2,419       release-1.2 (5)
base-01      both        finish      +7.2      0         +11.5     -         0    2,642       base-01-spares (6)
base-02      lgt_tile    flat        +27.3     0         +11.0     -         0    -           base-02-correlation (6)
base-03      lgt_part    ir, drc     -         -         -         -         0    -           base-03-grid (6)
base-04      both        sign-off    +24.4     0         +8.1      0         0    2,510       base-04-signoff (6)
metal-01     lgt_tile    sign-off    +24.4     0         +8.1      0         0    2,510       metal-01-ro-write (6)
release-1.3  both        release     +24.4     0         +8.1      0         0    2,510       release-1.3 (6)
base-05      lgt_part    drc         -         -         -         -         0    -           base-05-drc-windows (6)
lp-01        both        power       -         -         -         -         -    -           lp-01-breakdown (7)
lp-02        lgt_part    power       -         -         -         -         -    -           lp-02-correlation (7)
lp-03        lgt_part    power       +16.1     0         +11.4     -         0    2,524       lp-03-recovery (7)
lp-04        both        sign-off    +20.7     0         +9.7      0         0    2,577       lp-04-signoff (7)
lp-05        lgt_tile    sign-off    +20.4     0         +9.4      0         0    2,577       lp-05-ro-write (7)
release-1.4  both        release     +20.4     0         +9.4      0         0    2,577       release-1.4 (7)
eco-02       lgt_tile    ECO         +12.0     0         +7.6      0         0    2,437       eco-02-core-reset (4)
lp-06        lgt_tile    sign-off    +19.8     0         +8.7      0         0    2,523       lp-06-core-reset (7)
release-1.5  both        release     +19.8     0         +8.7      0         0    2,523       release-1.5 (7)
===========  ==========  ==========  ========  ========  ========  ========  ===  ==========  =============================

(1) Gcell edges over the capacity after the 25% layer adjustment, none over
its real capacity.

(2) Layout checks of the sign-off command only (``--only``), the whole
sign-off of that layout being run tile-05.

(3) Figures of the tile; the partition's are those of part-07.

(4) Figures of the ECO tile (``lgt_tile-saturated``); the partition's are
those of part-07, which the release run repeated.

(5) The 1.6 GHz grade (Tile Specification, section 13) at 625 ps, with
the grade's limits. Flow figures of grade-01 and grade-02 are the
partition's (WNS and area) and the tile's (hold); those of grade-04 the
tile's, the partition's being in its record.

(6) The 1.6 GHz base with spares (Tile Specification, section 14) and its
metal revision 2. Flow figures of base-01 are the trial partition's (with
the pad trim), those of base-02 the weight-code input's after the trim;
sign-off figures of base-04 and release-1.3 are the tile's, the
partition's (+16.9 ps, +10.2 ps, 2,621 um2) being in their records.

(7) The low-power base of releases 1.4 and 1.5 (Tile Specification, section 15),
with the grade's limits and a power goal. Figures of lp-03 are those of
its chosen run n, sign-off's power and slack checks alone; those of
lp-04, lp-05, lp-06 and release-1.4 the tiles', the partition's being in
lp-03's row.
