.. ----------------------------------------------------------------------
.. grade-04-signoff.rst    Sign-off of the 1.6 GHz grade
.. ----------------------------------------------------------------------

===========================================
Run grade-04: sign-off of the 1.6 GHz grade
===========================================

Both levels of the grade, built by commit d653c94 (the partition on the
grid of the 1.5 GHz grade, the top with its VSS strap on M8), were signed
off with ``--record`` in the working build, the partition first::

  SIGNOFF PASS lgt_part_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lgt_tile_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the grade (``make own-checks-1g6``) passed, and each of
their fault runs failed as it must (``make own-checks-1g6-fault``). The
excerpts of both sign-off reports are in ``runs/signoff``.

Results
=======

The figures of both levels are listed below, from the sign-off reports
unless the row names the flat timing or the flow gates.

================================  ================  ================
Figure                            lgt_part_1g6      lgt_tile_1g6
================================  ================  ================
Setup slack, slowest corner       +12.1 ps          +33.9 ps
Hold slack, fastest corner        +10.8 ps          +9.1 ps
Hold slack, shift, fast           +10.8 ps          (in the above)
Static drop                       0.994% (6.96 mV)  1.839% (12.87 mV)
Power, workload, typical          27.9 mW           235.6 mW
Cells as placed                   17,017            14,780
SLVT share (flow gates)           21.4%             8.0%
Clock latency, slow               165.4 ps          276.9 ps
Clock slew, worst                 25.1 ps           27.4 ps
Rows per 1,000 cycles             1000              1000
Latency, rebuild (cycles)         8, 80             8, 80
================================  ================  ================

Flat timing across both levels (``make GRADE=1g6 flat-timing``) passed
in both modes at the slow and fast corners with all 28,811 register
clock pins clocked. Its constraints are the hand-off set's, whose port
references are measured on the sign-off command's parasitics (below).
The worst figures were::

  setup  registers      8.3  u_part_e2/g_engine[5].u_engine.lookup_q[34] -> u_part_e2/u_tree.sum_q[54]
  setup  from_ports    34.8  hresetn -> u_fabric_reset_sync.meta_q
  hold   registers      9.3  u_out_queue.g_store[2].entry_q[1] -> u_out_queue.g_store[0].entry_q[1] (SI)
  hold   top_to_part   27.4  u_act_input.west_q[4] -> u_part_w0/act_q[4]

The weight-code input into ``codes_q`` keeps +35.2 ps. With the
references measured on the flow's own parasitics, as before, the worst
figures were +5.4 ps (a builder lane, ``digit_neg_q`` into ``wdata_q``)
and +8.2 ps (the weight-code input), the tile's clock arrival in the
flow's extraction being later than in sign-off's.

Hand-off read-back
==================

The grade's hand-off set read back 2.5 ps under sign-off on the
partition's worst setup path (9.6 against 12.1 ps, and 2.4 ps in shift),
over the 2-ps tolerance. The set carries the sign-off command's
parasitics, but its port references had been measured on the flow's.
The grade's references are now measured on the sign-off parasitics
(``REFERENCE_SPEF_<level>``), and all 48 slacks agree within 2 ps (the
partition's worst setup 12.4 against 12.1 ps). The fault run failed as it
must. The hand-off constraints of release 1.1 are written as before.

Notes
=====

A first top run with the partition's report being rewritten beside it
was stopped at its ``power`` check, whose table lists each partition at
0 W. The figures of that table are the partitions' cell power at the top;
the power of each partition's own run is added to the total and to the
drop, as the run above shows (223.0 mW of macro power at the top). The
partition's record was then written again by a run of its own into
another folder (``build/signoff/rec-part-1g6``), so that the top's run
kept the partition's report throughout.
