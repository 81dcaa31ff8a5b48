.. ----------------------------------------------------------------------
.. part-01-first-placement.rst    First partition placement
.. ----------------------------------------------------------------------

======================================
Run part-01: first partition placement
======================================

The first synthesis of ``lgt_part`` at 1.5 GHz gave 12,900 cells and 3,115
flops, far below the planning estimate of 35,000 cells. At 63% of standard
cells and SRAMs the partition needed 4,170 um2 of cells and SRAMs over
its core, and the run placed it on an outline of 51.84 um by 129.6 um,
which kept the planned height.

The partition met timing at placement with scan flops, clock gates, 5%
derates and 20 ps of setup uncertainty.

=================  ============
Figure             Value
=================  ============
Cells placed       17,589
Utilization        69.8%
SLVT share         9.1%
Setup WNS (slow)   +15.1 ps
Setup TNS          0
=================  ============

The worst paths were the partition adder tree (``lookup_q`` to
``u_tree.sum_q``, +15 ps), the own-sum output (+25 ps) and the own code
slot input (+18 ps). Hold at the SRAM inputs (50 ps) was left to the clock
tree stage.

The outline did not hold. Eight partitions of 51.84 um and a centre slab
give a strip of about 475 um by 135 um, an aspect of 3.5:1 against the
required 6:1. The next run sets the height from the aspect instead
(run part-02). Flow commit fbc2092.
