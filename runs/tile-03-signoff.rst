.. ----------------------------------------------------------------------
.. tile-03-signoff.rst    Tile signed off
.. ----------------------------------------------------------------------

==========================
Run tile-03: tile sign-off
==========================

With the fixes of run tile-02 (commits 1f461f8 to edac014) the whole
sign-off run of the tile passed (SIGNOFF PASS, 29 checks, 8 jobs, 15
minutes), with the partition of run part-06 as a hardened block. Its
summary is in runs/signoff/lgt_tile.txt and its figures in
runs/signoff.csv.

=============================  ===========================  =====================
Figure                         Value                        Limit
=============================  ===========================  =====================
Setup slack, func, slow        +17.1 ps                     at least 0
Hold slack, func, fast         +8.8 ps                      at least 0
Hold slack, shift, fast        +8.8 ps                      at least 0
Drop VDD at the bumps          1.61% (11.3 mV)              at most 2%
Drop VSS at the bumps          1.91% (13.4 mV)              at most 2%
Power (typical, workload)      220.4 mW, 208.9 mW of it in  -
                               the partitions
Port skew, clk, slow           5.5 ps                       at most 33.3 ps
Clock slew, typical            28.9 ps                      at most 60 ps
Rows per kilocycle, latency    1000 and 8 cycles            at least 1000, at
                                                            most 13
Lines and branches             100% and 100%                at least 90%
Mutants, all and control       96.7% and 85.0%              at least 85% and 70%
Router violations, DRC         0 and 0 judged markers       0
=============================  ===========================  =====================

The worst setup path is a weight-code input into the code register
(``wc_data[330]``), and the worst hold path a scan hop from the
activation split into the reduction. The drop peaks in the partition at
the east end, where each supply's outermost bump column stands 11 um
(VDD) and 26 um (VSS) inside the die edge. The flow's estimate of the
drop read 1.30% and 1.56% at the same bumps, with the top's cells at the
timer's default activity in place of the workload's.

The partitions are timed by their Liberty views, as the command notes.
Flat timing of both levels by the project's script reads setup +5.3 ps
and hold +7.9 ps between registers in the functional mode, and +7.9 ps of
hold in shift (``make flat-timing``, on this layout). Not judged by the
command: the DRC deck ran on sampled windows, and markers of the rules
that stock blocks also break are not judged; the SRAM views are typical
only.
