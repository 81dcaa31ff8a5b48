.. ----------------------------------------------------------------------
.. bus_plan.rst    Buses between the centre and the partitions
.. ----------------------------------------------------------------------

====================
Pibgorn-LGT Bus Plan
====================

1. Design
=========

The eight partitions sit in one row, four on each side of the centre slab,
and every bus between the centre and a partition feeds through the
partitions nearer the centre. A side has one code bus outwards, one sum bus
inwards, one activation bus and one build-control bus outwards, and the
clock and scan nets in the clock strip. The code and sum buses are
combinational through a partition and made of buffers only, so the end
partition is one cycle from the centre. Each partition takes its own slot
and passes the others on shifted by one slot, so that identical partitions
need no position input. The activation and build-control buses are
registered at every partition's inner edge and forwarded from that
register. The floorplan that these buses cross is described in the Tile
Specification, section 7.

2. Partition ports
==================

The ports of ``lgt_part`` are listed below. Bit ranges are given for
``ENGINES`` = 8.

=============  ===  =====  ===================================================
Port           Dir  Width  Function
=============  ===  =====  ===================================================
``clk``        in   1      core clock
``scan_en``    in   1      scan shift enable
``scan_in``    in   4      four scan chains
``scan_out``   out  4      four scan chains, low until stitched
``code_in``    in   232    four code slots, slot k at [58k+57:58k], slot 0 own
``code_out``   out  174    ``code_in[231:58]``, buffers only
``psum_in``    in   252    three sum slots from the outer neighbour
``psum_out``   out  336    ``{psum_in, own sum}``, own sum from the E4 register
``act_in``     in   192    one group of four elements by six tokens
``act_out``    out  192    the activation register
``bld_in``     in   11     build control
``bld_out``    out  10     build control for the outer neighbour
=============  ===  =====  ===================================================

The fields of the slots and of the build-control bus are given below.

===============  ===================  =========================================
Field            Bits                 Content
===============  ===================  =========================================
Code slot        [7e+6:7e]            code of engine e (0 to 7)
\                [56]                 row valid
\                [57]                 read slot
Sum slot         [14t+13:14t]         sum of token t (0 to 5), signed
Activation       [32t+8i+7:32t+8i]    element i (0 to 3) of token t
Build control    [3:0]                beat valid, bit 0 for this partition
\                [8:4]                beat index
\                [9]                  write slot
\                [10]                 partition reset, synchronous, active high
===============  ===================  =========================================

3. Code and sum slots
=====================

The top sends the west code bus from its E0 register with code 2·(8p+e) of
the row as engine e of slot p, and the east bus with code 2·(8p+e)+1. Each
slot carries its own copy of the row valid and the read slot, so no
partition pin is both captured and passed on. A partition registers slot 0
at E1 and drives ``code_in`` slots 1 to 3 out as ``code_out`` slots 0 to 2.
The top ties slot 3 of ``code_in`` low at positions 1 to 3.

Sums return in the same way. A partition drives its own E4 register as slot
0 of ``psum_out`` and the three slots of ``psum_in`` as slots 1 to 3, so
slot p of ``psum_out`` at position 0 is the sum of position p. The top
registers the four slots of each side at E5. It ties ``psum_in`` of
position 3 low, and slot 3 of ``psum_out`` at positions 1 to 3 is left
open, as are the outputs of position 3 that face the end of the row.

The pins of these two buses interleave their slots, so that a through bit
moves by one pin position only. Positions are counted upwards from the
bottom of each band, and bit 0 of both buses lies nearest the middle of the
edge. Bit i of slot k of ``code_in`` and ``code_out`` sits at pin position
4(57 − i) + k of the code band, which lies below the middle, on both edges.
A code bit that is passed on therefore steps down one position inside the
partition. Bit i of slot k of ``psum_out`` and ``psum_in`` sits at position
4i + k of the sum band, which lies above the middle, and a passed sum bit
steps up one position. Pin positions are one M6 track (0.064 um) apart, M6
straps are skipped, and a facing pair connects straight across the
channel.

4. Activation and build-control buses
=====================================

The top accepts an activation beat into one activation register, together
with the build-control fields. It sends elements 0 to 3 of each token to
the west bus and elements 4 to 7 to the east bus:

* west ``act_in[32t+8i+7:32t+8i]`` = ``act_data[64t+8i+7:64t+8i]``
* east ``act_in[32t+8i+7:32t+8i]`` = ``act_data[64t+8i+39:64t+8i+32]``

For beat b the top sets beat-valid bit b div 8, so that the bit reaches
bit 0 at position b div 8. A partition registers ``act_in`` and ``bld_in``
at its inner edge and drives the register on ``act_out`` and ``bld_out``.
``bld_out`` is ``{bld_q[10:4], bld_q[3:1]}``, so the beat-valid bits shift
down by one while the beat index, write slot and reset pass unchanged. The
top connects neighbours with one bit inserted:

   ``bld_in`` (outer) = ``{bld_out[9:3], 1'b0, bld_out[2:0]}`` (inner)

Bit m of ``bld_in`` sits at pin position m on the inner edge. On the outer
edge bits 3 to 9 of ``bld_out`` sit at positions 4 to 10 and bits 0 to 2 at
positions 0 to 2, so every connection is straight and position 3 faces the
tie cell of ``bld_in[3]``. Bit j of ``act_in`` and ``act_out`` sits at the
same position on both edges. These pins are one M4 pin every track (0.048 um).

5. Buses by instance position
=============================

The buses of one side are given below by instance position. The other side
is its mirror image. Distances are measured from the centre of the tile.

==============================  =========  =========  =========  =========
Item                            p = 0      p = 1      p = 2      p = 3
==============================  =========  =========  =========  =========
Inner edge (um)                 26         97         168        240
Outer edge (um)                 94         165        237        308
Code stations                   E0, E1     E0, E1     E0, E1     E0, E1
Sum stations                    E4, E5     E4, E5     E4, E5     E4, E5
Partitions fed through          none       p0         p0, p1     p0 to p2
Through repeaters on the path   0          2          4          6
Activation register edge        A + 1      A + 2      A + 3      A + 4
Activation hop (um)             26         71         71         71
Clock pin along the strip (um)  43         114        185        257
==============================  =========  =========  =========  =========

E0 is the top's code register, E1 the partition's code register, E4 the
partition's sum register and E5 the top's sum input register. A is the edge
that accepts the beat into the top's activation register. No other station
is placed on these paths. A station added under the allowance of the Tile
Specification, section 4.3, is added to this table.

The routes of the buses are given below.

==================  ==================  ==========================  =======================
Bus                 Bits at the centre  Route                       Layers
==================  ==================  ==========================  =======================
``code``            232                 combinational feedthrough   M6 over SRAMs, M4 off
                                                                    them, pins on M6
``psum``            336                 combinational feedthrough   M6 over SRAMs, M4 off
                                                                    them, pins on M6
``act``             192                 registered feedthrough      M6 over SRAMs, M4 off
                                                                    them, pins on M4
``bld``             11                  registered feedthrough      as ``act``
``clk``             1                   clock strip                 M6 trunk, M7 drops,
                                                                    pin on M5
``scan_en``, scan   1, 4 in, 4 out      clock strip                 M4 and M6, pins on M5
==================  ==================  ==========================  =======================

6. Repeaters and channels
=========================

Repeaters are placed at most 60 um apart, with at least one for each
partition crossing. The repeaters of a through bit of the code and sum
buses are the partition's port buffers: the input pin's buffer stands
about 0.3 um inside its edge and the output pin's about 8.5 um inside the
other edge, so the two are about 59 um apart inside a partition and
about 12 um apart across a channel. Their cells depend on the build, as
below. The low-power base of release 1.4 takes BUFx4f in LVT, whose
internal energy is under half that of an SLVT BUFx8, and which at the
through inputs' 7 to 15 fF is within 2 ps of it at the slow corner
(Tile Specification, section 15.3). Its other port buffers, on the
outputs and on the inputs of the registered buses and the own code slot,
take the same cell, and the partition's input drivers follow.

===========================  =======================  =======================
Build                        Through input buffer     Through output buffer
===========================  =======================  =======================
1.5 GHz and 1.6 GHz grades   BUFx8 (SLVT)             BUFx8 (SLVT)
Low-power base (1g6_lp)      BUFx4f (LVT)             BUFx4f (LVT)
===========================  =======================  =======================

The activation and
build-control buses are registered at every inner edge. In the centre slab the
E0, E5 and activation registers of each side are placed towards that side's
edge, so that their wires to position 0 stay below 60 um without a
repeater.

The channels are 3.24 um wide and hold only straight connections between
facing pins on the pins' layers, the tie cells for the inputs named in
sections 3 and 4, and the top power grid. The tie cells for ``psum_in`` of
position 3 stand at the ends of the row.

7. Clock and scan
=================

The ``clk`` pin lies on the north edge of the centre slab. The trunk runs
west and east along the clock strip on M6, with clock buffers at most 60 um
apart, and drops on M7 to each partition's clock pin on its north edge,
over the logic column nearer the inner edge. The top balances its registers that exchange data with the
partitions against the partition registers, as the Partition Port Budgets,
section 2, assume. ``hclk`` stays in the centre slab.

``scan_en`` runs along the strip as a buffered net to every partition. The
chains ``scan_in[4p+i]`` and ``scan_out[4p+i]`` of partition instance p run
along the strip from the slab's north edge to that partition's north-edge
pins, repeated at most 60 um apart. They are timed in shift mode at
200 MHz.

8. End-partition path budget
============================

A path to or from the end partition is budgeted below for the first
layout. The sum path is the mirror image of the code path.

=============================================  ===============  ===============
Segment                                        Codes out (ps)   Sums in (ps)
=============================================  ===============  ===============
Top launch, clock to output and centre wire    100
Partition launch, clock to output and wire                      120
Three partition crossings, 110 each            330              330
Capture in the partition, pin to register      120
Centre wire and top capture                                     100
Setup uncertainty                              20               20
Margin for derating and residual skew          97               97
Total                                          667              667
=============================================  ===============  ===============

In the 1.6 GHz grade (Tile Specification, section 13) the same segments
are kept and the margin takes the 42 ps that the grade removes, as below.

=============================================  ===============  ===============
Segment, 1.6 GHz grade                         Codes out (ps)   Sums in (ps)
=============================================  ===============  ===============
Top launch, clock to output and centre wire    100
Partition launch, clock to output and wire                      120
Three partition crossings, 110 each            330              330
Capture in the partition, pin to register      120
Centre wire and top capture                                     100
Setup uncertainty                              20               20
Margin for derating and residual skew          55               55
Total                                          625              625
=============================================  ===============  ===============

A crossing is pin to pin through 68.04 um of partition and 3.24 um of
channel with two repeaters. The registered buses are ordinary
register-to-register paths of one partition pitch (71.28 um). The partition's port budgets that
follow from this table are derived in the Partition Port Budgets.

9. Conformance
==============

The project's floorplan check (``make check-floorplan-part`` and
``make check-floorplan-tile``) holds the routed layout of both levels to
this plan, and the top's floorplan stage fails if a net between two
partitions crosses its channel at a slant. The items of the check are
listed below.

======================  ====================================================
Item                    Checked on the routed DEFs
======================  ====================================================
Bus pins                width, edge and layer of every bus of section 2
Slots                   pin positions of sections 3 and 4, outer pins
                        level with inner ones, a through bit one position
                        down (codes) or up (sums)
Through repeaters       each through bit passes exactly two repeaters, the
                        build's cells of section 6, and no other load,
                        every hop at most 60 um
Top connections         facing pairs, the inserted bit of ``bld_in``, tied
                        inputs and open outputs of section 3
Hops in the top         slab registers to position 0 and pin to pin across
                        each channel, at most 60 um
Stations                registers on every path of section 5, followed
                        through the partition's DEF
Channels                no cell but a tie cell between facing partitions
Channel wires           every facing connection one straight run, and no
                        other wire in a channel but those of tie nets
Clock strip             trunk and drops of ``clk`` beside the slab in the
                        strip, along it on M6 and across it on M7, with
                        buffers at most 60 um apart
======================  ====================================================

A hop is the Manhattan distance between the centres of a driver's output
pin and a load's input pin, so a detour of the wire is not counted. The
check treats a tie cell in the clock strip above a channel as outside the
channel.

The channel wires and the clock strip are checked on the centre lines of
the top's routed wires. A facing connection is straight when all of its
wiring is one wire on its pins' layer (M6 for codes and sums, M4 for
activations and build control), on one track that lies within both pins,
covering the channel from edge to edge and reaching no further than the
pins, with no via. The inner pins of position 0 face the slab's edge with
no channel and no port buffer between them, so their wires are not held to
this rule.

The clock trunk is every net between the ``clk`` port and the buffers that
drive the partitions' ``clk`` pins, and a drop is the net on such a pin.
Beside the slab, every wire, patch and via of these nets must lie at or
above the top edge of the partitions, or inside the partition's clock pin.
A wire along the strip must be on M6 and a wire across it on M7. Other
layers may carry runs of at most 0.5 um, which is enough to reach the
partition's M5 pin from the first row of the strip, and any run within
2 um of a buffer of the net, which reaches the buffer's pins. The distance
from each clock buffer to each of its loads (a buffer's centre or the
middle of a partition's ``clk`` pin) must be at most 60 um. Wiring over the
slab is not checked, because the root buffer stands in the slab below the
``clk`` pin.

The make target checks the route or finish stage of the top with
``--routed``, and the two wire items then fail unless more than half of
the nets with two or more pins have wires. On a placed DEF they are
skipped, and the check prints the reason. The partition has no wire items.

The wire items gave the results below on the layout of the finish stage
built from the current commit. Before the tree builder was given the
60 um spacing and the clock nets were kept off M4, the same check failed
the clock strip: six drops ran 4.2 to 5.5 um along the strip on M4, and
the trunk's buffers stood up to 110.5 um apart.

=============  ======  =======================================================
Item           Result  Finding
=============  ======  =======================================================
Channel wires  pass    3768 facing connections, each one straight run (2556
                       on M6, 1212 on M4). The only other wires in the
                       channels belong to 12 tie nets, on M4 to M7.
Clock strip    pass    22 trunk nets and 8 drops, all in the strip beside
                       the slab, along it on M6. Each leaf buffer stands
                       above its partition's pin, so a drop is a short M5
                       via stack and no drop needs M7. The worst buffer hop
                       is 59.6 um (``clkbuf_0_clk`` to ``clkbuf_1_1_0_clk``).
=============  ======  =======================================================

The scan nets in the strip, ``hclk``, the wires from position 0 into the
slab and the path budget of section 8 are not checked by a script. The
timing of these paths is checked by flat timing of both levels.
