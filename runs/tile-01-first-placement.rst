.. ----------------------------------------------------------------------
.. tile-01-first-placement.rst    First top-level placement
.. ----------------------------------------------------------------------

======================================
Run tile-01: first top-level placement
======================================

The top was synthesized with the partitions as black boxes (9,019 cells,
3,824 flops) and placed on the planned outline of 810 um by 135 um, with
the partition abstract of run part-01 (51.84 um by 129.6 um, clock not
yet built). The slab was sized by its north half, which holds everything
but the code fan-out: 50.976 um.

=================  ============
Figure             Value
=================  ============
Cells placed       10,546
Slab utilization   29.8%
SLVT share         5.3%
Setup WNS (slow)   +32.5 ps
Hold WNS (fast)    +12.1 ps
Overflow           0
=================  ============

The worst internal paths were a 32-bit counter increment in the sequencer
(+32.5 ps) and the side-sum adder of the reduction (+37.2 ps). The code
bus to the end partition had +113 ps and the returned sums +331 ps, with
ideal clocks.

The partitions of run part-01 filled only 485 um of the 810-um row, which
left 162 um empty at each end. The next run uses the partition of run
part-02 and re-derives the outline at 6:1. Flow commit 357fb48.
