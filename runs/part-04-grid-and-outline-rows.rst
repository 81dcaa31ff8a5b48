.. ----------------------------------------------------------------------
.. part-04-grid-and-outline-rows.rst    Partition grid and free edge rows
.. ----------------------------------------------------------------------

==================================================
Run part-04: partition grid and free edge rows
==================================================

Run part-03 missed the drop limit at the north edge over the SRAM band
(1.08% VDD, 1.20% VSS). Every SRAM now has seven M5 stripes of its own
across it, and the grid builder adds short M5 straps at the row ends
beside the memories (commit 2b09042). The flow's own estimate fell to
0.61% and 0.62%.

The routed partition then still had metal 9 to 23 nm outside its
outline: the M1 and M2 rails of the outer row edges lie on the outline,
and the M5 stripes reach over the vias that join them. The abstract's
obstructions covered the north-edge pins of the top's wires. The rows now
leave the outer row height at the north and south edges free, the SRAM
bands are placed in the database so that they still reach the edges, and
the M6 pins keep their heights (commit 1336d23). The LEF now lies wholly
inside 68.04 um by 97.2 um.

The figures below are the flow's, at 4 threads.

=======================  ==============  ===============
Figure                   part-03         part-04
=======================  ==============  ===============
Setup WNS (slow)         -0.7 ps         +5.0 ps
Hold WNS (fast)          +6.8 ps         +7.9 ps
Router violations        0               0
Placed utilization       74.8%           74.8%
SLVT share               16.0%           16.9%
Drop estimate VDD/VSS    1.44/1.33%      0.91/0.92%
Shapes past the outline  yes (23 nm)     none
=======================  ==============  ===============

The drop estimate rose from 0.61% to 0.91% with the free rows, because
the outer rails now end one row inside and the top VDD pin stripe moved
down by 0.264 um. The sign-off command's figure is in run part-05.
