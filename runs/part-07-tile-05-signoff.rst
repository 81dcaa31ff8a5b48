.. ----------------------------------------------------------------------
.. part-07-tile-05-signoff.rst    Both levels signed off with the outline
.. ----------------------------------------------------------------------

=====================================================
Runs part-07 and tile-05: sign-off with the outline
=====================================================

The locked limits of both levels now bound ``die_area_um2`` by the
outlines fixed at RTL freeze (commit f50776b). Both levels were signed
off again, whole, with ``--record`` and 8 jobs, on the layouts that
commit a6eebbf builds: the partition of run part-06, unchanged, and the
top of run tile-04. Both runs gave SIGNOFF PASS (28 and 29 checks), with
the goals check judged at both levels. Their summaries are in
runs/signoff/ and their figures in runs/signoff.csv.

=============================  ==================  ==================  =====================
Figure                         part-07             tile-05             Limit or goal
=============================  ==================  ==================  =====================
Die area                       6,613.5 um2         63,493.4 um2        at most 6,614 and
                                                                       63,494 um2
Setup slack, func, slow        +10.5 ps            +10.6 ps            at least 0
Hold slack, fast (both modes)  +7.5 ps             +7.8 ps             at least 0
Static drop, VDD and VSS       0.94% and 0.80%     1.61% and 1.91%     at most 1% and 2%
Power, typical, workload       26.1 mW             220.7 mW            -
Port skew, clk, slow           7.2 ps              6.2 ps              at most 33.3 ps
Clock slew, typical            32.7 ps             28.9 ps             at most 60 ps
Placed cells                   17,146              14,711 (top only)   -
Mutants, all and control       100% and 95%        100% and 95%        at least 85% and 70%
Lines and branches             100% and 100%       100% and 100%       at least 90%
Router violations, DRC         0 and 0             0 and 0             0
=============================  ==================  ==================  =====================

The mutant figures include the extra bench with the bound checkers
(Verification Report, section 5). The main bench alone, which binds at a
release, gives 93.3% and 80.0% at the partition level and 90.0% and
85.0% at the tile level. The survivors are P93, proven to change no SRAM
write (``make formal-p93``), and T107, which the ROWS deposit catches on
the RTL only.

The worst setup path of the tile is a weight-code input into the code
register (``wc_data[77]``), and of the partition a builder lane's digit
into its write data. The drop peaks in the east partition, as in run
tile-03.

Not judged by the command: the DRC deck ran on 36 of the partition's 70
windows and 137 of the tile's 682 in these runs (the further draws are in
run drc-01), and markers of the rules that stock blocks also break are
not judged. The SRAM views are typical only, and the partitions are timed
by their views at the top (flat timing is run flat-01).
