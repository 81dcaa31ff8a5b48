.. ----------------------------------------------------------------------
.. tile-04-clock-strip.rst    Top clock tree held to the bus plan
.. ----------------------------------------------------------------------

===========================================
Run tile-04: top clock tree on the bus plan
===========================================

The floorplan check was extended to the routed top (commit cd1b156). On
the signed-off layout of run tile-03 its channel-wire item passed and its
clock-strip item failed in two ways against the Bus Plan, section 7:

::

  FAIL  clock strip: net clknet_2_0__f_clk: 110.5 um from clkbuf_2_0__f_clk to clkbuf_leaf_0_clk A, over 60 um
  FAIL  clock strip: net clknet_leaf_0_clk: on M4 along the strip, 5.457 um from x = 53.196 to 58.653 um ...

Eight hops of the trunk were longer than 60 um, because the tree builder
places its buffers where the branches split and no distance bound was
set. Six of the eight drops ran 4.2 to 5.5 um along the strip on M4 from
their leaf buffer to above the partition's pin, because the clock nets
were allowed M4 to M7 and M4 is the lower horizontal layer.

The tree builder now spaces its buffers at most 60 um apart
(``-distance_between_buffers``) and the clock nets route on M5 to M7
(commit 5793837). The top was built again from its floorplan; the
partition is unchanged (its GDS hash is equal). The results are below.

==============================  ==============  ==============
Figure                          tile-03         tile-04
==============================  ==============  ==============
Worst clock buffer hop          110.5 um        59.6 um
Drops with M4 along the strip   6 of 8          0 of 8
Clock latency, slow (mean)      276.6 ps        325.8 ps
Setup slack, func, slow         +17.1 ps        +10.6 ps
Hold slack, fast                +8.8 ps         +7.8 ps
Port skew, clk                  5.5 ps          6.2 ps
Top cells (placed)              14,449          14,711
Router violations               0               0
==============================  ==============  ==============

The tile-04 figures come from a sign-off run of the layout checks alone
(``--only placement,macros,grid,routing,antenna,ir,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,levels,drc``, output
``build/signoff/tile-layout1``), which passed every check; the whole
sign-off of this layout is run part-07 and tile-05. The worst setup path
is still a weight-code input into the code register (``wc_data[77]``).
The drop is unchanged (1.61% and 1.91%). The clock-strip and
channel-wire items of the floorplan check now pass, and flat timing of
both levels passes in every class and mode (``make flat-timing``).

The longer trunk adds about 49 ps of insertion delay at the top. The
tree builder balances it against the partitions' views, so the port
paths and the paths between the levels keep their margins; the mean
arrival moves the port reference of the hand-off constraints with it.
