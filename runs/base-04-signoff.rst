.. ----------------------------------------------------------------------
.. base-04-signoff.rst    Sign-off of the 1.6 GHz base
.. ----------------------------------------------------------------------

=========================================
Run base-04: sign-off of the 1.6 GHz base
=========================================

Both levels of the base, with their spares, the partition on the grid
of run base-03 and the trimmed hold pads, built by commit 6fa1b3d, were
signed off with ``--record`` in the working build, the partition first::

  SIGNOFF PASS lgt_part_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lgt_tile_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the base (``make own-checks-1g6``, 3 minutes) passed:
flat timing, scan shift through all 40 chains, the floorplan and
bus-plan checks, the four-state reset simulation, equivalence of both
final netlists with the patched RTL, the flow gates with the SLVT share,
and the spare figures. The excerpts of both sign-off reports are in
``runs/signoff``.

Results
=======

The figures of both levels are listed below, from the sign-off reports
unless the row names another source.

================================  ================  ================
Figure                            lgt_part_1g6      lgt_tile_1g6
================================  ================  ================
Setup slack, slowest corner       +16.9 ps          +24.4 ps
Hold slack, fastest corner        +10.2 ps          +8.1 ps
Static drop, VDD and VSS          0.595%, 0.518%    1.715%, 1.832%
Power, workload, typical          27.8 mW           235.0 mW
Cells as placed                   16,723            15,777
Spares (``make spares``)          168, 1.00%        310, 1.96%
Farthest register from a set      23.8 um           19.9 um
Spares' leakage, slow corner      2.49 uW, 0.32%    4.54 uW, 1.56%
SLVT share (flow gates)           20.9%             7.2%
Placed, floorplan check           74.2%             87.8%
Clock latency, slow               164.5 ps          286.2 ps
Rows per 1,000 cycles             1000              1000
Latency, rebuild (cycles)         8, 80             8, 80
Mutants, all and control          100%, 95%         100%, 95%
================================  ================  ================

The spare figures come from ``scripts/spares.py``, which counts cells as
the flow's tables do (fill, taps and macros aside). The kit's Liberty
holds no cell leakage, so the script takes the mean of each cell's state
leakages, an estimate.

Flat timing across both levels (``make GRADE=1g6 flat-timing``) passed in
both modes at the slow and fast corners with every register clock pin
clocked. The worst figures were::

  setup  registers     11.7  u_part_w1/g_lane[6].u_lane.digit_neg_q[1] -> u_part_w1/g_lane[6].u_lane.wdata_q[39]
  setup  from_ports    25.5  wc_valid -> u_sequencer.credits_q[1]
  hold   registers      8.1  u_out_queue.g_store[11].entry_q[10] -> u_out_queue.g_store[0].entry_q[10] (SI)
  hold   from_ports    10.7  wc_data[100] -> u_code_input.codes_q[100]
  hold   top_to_part   33.1  u_act_input.west_q[1] -> u_part_w0/act_q[1]

The weight-code input, whose pads the base trims (run base-02), keeps
+10.7 ps of hold at the fast corner on sign-off's parasitics, against the
flow's 10-ps margin, and its setup lies above the worst of its class.

The top's setup is the register path ``illegal_q`` to
``illegal_count_q`` in ``u_code_input``, +24.4 ps. The partition's is
a builder lane, ``digit_neg_q`` to ``wdata_q``, +16.9 ps.

Against release 1.2
===================

================================  ================  ================
Figure                            release 1.2       base
================================  ================  ================
Partition setup / hold            +12.1 / +10.8 ps  +16.9 / +10.2 ps
Top setup / hold                  +33.9 / +9.1 ps   +24.4 / +8.1 ps
Partition drop (VDD)              0.994%            0.595%
Top drop (VSS)                    1.839%            1.832%
Cells, partition / top            17,017 / 14,780   16,723 / 15,777
Power                             235.6 mW          235.0 mW
================================  ================  ================

The partition has 294 cells fewer with its 168 spares: it holds 813 hold
buffers against 1,352 in release 1.2, 94 of them on scan inputs against
653, since its chains run by clock leaf.
