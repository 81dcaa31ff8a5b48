.. ----------------------------------------------------------------------
.. part-05-signoff.rst    Partition signed off
.. ----------------------------------------------------------------------

===============================
Run part-05: partition sign-off
===============================

The sign-off command ran whole on the layout of run part-04, with
``--record`` and 4 jobs, and passed (SIGNOFF PASS, 27 checks, 11.3
minutes). The pending rows of the drop were removed first. Its summary is
in runs/signoff/lgt_part.txt and its figures in runs/signoff.csv.

=========================  ========================  ====================
Figure                     Value                     Limit
=========================  ========================  ====================
Setup slack, func, slow    +10.5 ps                  at least 0
Hold slack, func, fast     +7.5 ps                   at least 0
Drop VDD                   0.944% (6.61 mV)          at most 1%
Drop VSS                   0.801% (5.60 mV)          at most 1%
Power (typical, workload)  26.1 mW                   -
Port skew, clk, slow       7.2 ps                    at most 33.3 ps
Lines and branches         100% and 100%             at least 90%
Mutants, all and control   96.7% and 85.0%           at least 85% and 70%
DRC                        0 judged markers          0
=========================  ========================  ====================

The worst setup path runs inside a builder lane
(``digit_neg_q[2]`` to ``wdata_q[19]``), and the worst hold path is a scan
hop between two engines. The VDD drop peaks at the east edge beside the
southern memory band (67.4 um, 35.1 um).

Not judged, as the command notes: the DRC deck ran on 36 of the die's 70
windows, and 20,639 markers in 11 rules that stock blocks also break are
not judged; the SRAM's timing view is typical only, so paths through it
are estimates; its power is the 1.5 mW of the specification. The mutant
survivors are listed in the Verification Report.
