.. ----------------------------------------------------------------------
.. base-02-correlation.rst    Flow and sign-off extraction, hold pads
.. ----------------------------------------------------------------------

=========================================================
Run base-02: flow against sign-off, weight-code hold pads
=========================================================

Run grade-04 gave the weight-code input into ``codes_q`` +35.2 ps against
sign-off's parasitics and +8.2 ps against the flow's, and put the gap on
the clock. Both are setup figures of flat timing. On the final layouts of
release 1.2 the gap is not there: with the port references measured on
the flow's parasitics the path reads +33.8 ps, 1.4 ps from sign-off's.
The +8.2 ps was an earlier flat run, on layouts older than the final
ones. The worst register path of that run (5.4 ps, ``digit_neg_q`` of
``u_part_w3``) is 8.3 ps on the final layouts, and no port reference can
move a path inside a partition.

Extraction
==========

Each session below loaded the kit's Liberty and the partition's view of
one corner with the top's final netlist, and one of the two parasitics
files, with the constraints as sign-off reads them. Arrivals are
early/late in ps.

==============================  ================  ================  ================  ================
Item                            fast, flow        fast, sign-off    slow, flow        slow, sign-off
==============================  ================  ================  ================  ================
``codes_q`` clock, mean of 448  162.67 / 186.78   162.27 / 186.37   255.30 / 297.48   253.84 / 295.91
Reference pin of the budgets    164.33 / 187.83   163.75 / 187.68   257.65 / 298.31   256.32 / 296.94
``u_part_w0/clk``               84.07 / 95.14     83.87 / 94.94     135.33 / 154.46   134.63 / 153.72
``u_part_e3/clk``               82.66 / 93.72     83.51 / 94.64     130.60 / 149.21   131.59 / 150.33
Weight-code hold, worst         +14.76            +13.84            +53.13            +51.82
==============================  ================  ================  ================  ================

Both sides extract with the kit's rules file and the same via
resistances, and one extraction serves every corner in both. The
remaining difference is the extractor itself: the flow's parasitics come
from the router's own extractor, sign-off's from OpenRCX. The flow gives
the clock's leaf nets 16.6% more wire capacitance (2.0% on the trunk) and
2% less resistance, which puts ``codes_q``'s clock 1.65 ps later at the
slow corner and 0.46 ps at the fast one. No OpenROAD command of the flow
moves it, and 1.6 ps lies inside the hand-off read-back's 2 ps, so the
flow is left as it is and the difference is stated here.

In the partition the gap is larger on the port budgets. Sign-off's mean
clock arrival, the reference of every port budget, lay 7 ps later than
the flow's, so the weight-code inputs read 8 to 10 ps less setup at
sign-off than in the flow (run base-01). The partition's flow therefore
repairs setup with 8 ps of margin and trims its hold pads to the routed
hold.

Hold pads of the weight-code input
==================================

In release 1.2 the worst path into each of the 448 ``codes_q`` carried
855 pads between them, all BUFx4 and BUFx2 in RVT: 27.4 ps on average
and 31.8 ps at most at the fast corner, up to 90.7 ps at the slow one.
Their hold at the fast corner lay 3.8 to 21.1 ps over the 10-ps margin,
because hold repair pads at the tree's estimates, in whole buffers of 12
to 17 ps. The base's top therefore trims them after routing (trim stage,
flow/common/pads.tcl) to the flow's margin and a guard of 2 ps: a pad is
taken out where the hold keeps 12 ps without it, and a BUFx4 pad becomes
a BUFx2 where the hold keeps 12 ps with 30% less pad delay.

==========================================  ============  ============
Base top, ends ``u_code_input.codes_q*/D``  before trim   after trim
==========================================  ============  ============
Pads on the paths                           868           753
Pads taken out / made BUFx2                 -             115 / 303
Worst setup, flow                           +23.2 ps      +27.3 ps
Worst hold at the fast corner, flow         +18.8 ps      +11.0 ps
==========================================  ============  ============

Sign-off's figures of the trimmed path are in run base-04.

Hand-off references
===================

The grade's build exports the base's sign-off parasitics as the
reference of its hand-off sets (REFERENCE_SPEF_lgt_tile). The metal
revision's first set therefore took its reference from a stale top's
parasitics: an early arrival of 146.08 ps against 170.88 ps on its own,
and flat timing read the weight-code hold 25 ps low (-14.6 ps). The
revision's set now names its own sign-off run's parasitics (run metal-01).
