.. ----------------------------------------------------------------------
.. grade-01-trial.rst    First synthesis and layout at 625 ps
.. ----------------------------------------------------------------------

====================================================
Run grade-01: first synthesis and layout at 625 ps
====================================================

Both levels of the 1.6 GHz grade were synthesized from the RTL of release
1.1 (the frozen RTL with the patches of ``eco/saturated``) against the
constraints at 625 ps, with the partition's budgets derived in the
Partition Port Budgets, section 9, and every least input delay at 0 ps.
Each level then ran the whole flow on its own floorplan (commit 22a2626).
The tile's pins were still placed by the pin placer in this run.

Synthesis and placement
=======================

The partition synthesized to 13,086 cells, 23.6% SLVT, with a worst
slack of -30.9 ps on ideal clocks, all on the adder tree
(``u_tree.sum_q[67:69]`` from ``lookup_q``). Placement and its repair
left -18.7 ps on the same three ends and -1.9 ps on one builder lane
(``g_lane[6].u_lane.wdata_q[18]``). The repair after the clock tree and
at global route brought every internal end above 0 ps. The top
synthesized to 9,117 cells and was laid out on the partition of run
grade-02, whose budgets fix the feedthroughs below.

The paths that miss on the release 1.1 layouts at 625 ps were closed by
the grade's own synthesis and repair, as the Tile Specification, section
13.2, plans: no lane split, no change at the weight-code input and no bus
station was needed.

Feedthrough windows
===================

The routed partition missed by 21.8 ps on 88 feedthrough ends (38 of
``code_out``, 50 of ``psum_out``)::

  code_out[87] (output)                 579.6  601.4  -21.8 (VIOLATED)
     1    1.0   12.4   30.1  529.2 v hold4769/Y (BUFx2_ASAP7_75t_R)
     1   16.1   28.1   30.7  560.0 v _23802_/Y (BUFx8_ASAP7_75t_SL)
     1    6.8   18.5   39.9  599.9 v output624/Y (BUFx8_ASAP7_75t_SL)

Every failing path held a hold buffer of about 30 ps in front of the two
port buffers. With a least input delay of 0 ps, the feedthrough's two
SLVT buffers give about 20 ps at the fast corner against the 8 ps of
uncertainty and the flow's 12-ps margin, so hold repair pads them (112
pads on input ports, against 54 in the release partition). At 1.5 GHz the
110-ps through window absorbed the pads; at 625 ps the window is the same
110 ps and it did not. The fix is in run grade-02.

Results
=======

The flow's own figures of the partition are listed below.

==============================  ==============
Figure                          lgt_part
==============================  ==============
Setup slack, slow (routed)      -21.8 ps
Hold slack, fast (routed)       +10.1 ps
SLVT share (routed)             19.8%
Router violations               0
==============================  ==============

Flat timing across both levels was not run on this partition.
