.. ----------------------------------------------------------------------
.. plan.rst    Tile specification, floorplan and clocking
.. ----------------------------------------------------------------------

==============================
Pibgorn-LGT Tile Specification
==============================

1. Design
=========

Pibgorn-LGT is the ternary-weight lookup-table GEMM tile of an LLM
inference accelerator. It is built in ASAP7 and runs at 1.5 GHz at the
slow corner (SS, 0.63 V, 100 C). Weights are ternary and arrive packed four
to a 7-bit code. For each 256-element chunk of activations the tile builds
64 tables, one for each group of four elements, and each table holds the 41
canonical signed sums of its group for a batch of six tokens. A weight row
then costs 64 table reads, a negation by each code's sign, and a 64-input
sum for each token. One row of 256 weights enters each cycle as 64 codes,
and one row of six saturated 16-bit partial sums leaves each cycle.

The tile sits in a compute column between the weight buffer (south) and the
accumulator block (north), and the chip holds 64 of them. It has two
levels. Eight identical hardened partitions (``lgt_part``) are placed in
one row, four on each side of the top logic (``lgt_tile``) at the centre.
The ports and registers are specified in the Interface Specification. The
buses between the centre and the partitions are specified in the Bus Plan,
and the port budgets of a partition in the Partition Port Budgets.

The main figures of the design are given below. They are design values
derived in this document. Measured figures are recorded in runs/.

=============================  ==========================  ==================
Item                           Design value                Target
=============================  ==========================  ==================
Core clock ``clk``             1.5 GHz (667 ps)            1.5 GHz
Fabric clock ``hclk``          1.0 GHz, asynchronous       1.0 GHz
Row rate                       1 row a cycle               1 row a cycle
Shortest set at full rate      80 rows                     96 rows
Latency, codes to sums         8 cycles                    13 cycles
Rebuild, first beat to ready   79 cycles                   96 cycles
Output queue                   16 rows
Outline                        617.22 um by 102.87 um      aspect 6:1
Partition                      68.04 um by 97.2 um         63% utilization
SRAM macros                    64 (8 a partition)
Static IR drop                 1% partition, 2% top        3% a rail
=============================  ==========================  ==================

2. Names and modes
==================

The names below are used by every document, script and constraint of the
project.

============================  ==============================================
Item                          Name
============================  ==============================================
Levels                        ``lgt_tile`` (top), ``lgt_part`` (partition)
Partition instances           ``u_part_w0`` to ``u_part_w3``,
                              ``u_part_e0`` to ``u_part_e3``
Instance position ``p``       0 next to the centre, 3 at the end
Core clock and reset          ``clk``, ``rst_n`` (active low)
Fabric clock and reset        ``hclk``, ``hresetn`` (active low)
Synchronized core reset       ``core_reset`` (active high)
Modes                         ``func``, ``shift`` (200 MHz, ``scan_en`` = 1)
Sizing parameter              ``ENGINES`` of ``lgt_part`` (8)
============================  ==============================================

3. Function and encoding
========================

3.1 Weight codes
----------------

A group holds four consecutive elements with weights w0 to w3 in element
order. Its code is the balanced-ternary value
u = 27·w0 + 9·w1 + 3·w2 + w3. The index is \|u\| (0 to 40) and the sign bit
is set when u is negative. Every positive u therefore has +1 as its first
nonzero weight, and the 41 canonical sums are zero and the 40 sign patterns
that begin with +1. This mirror symmetry halves each table. Indices 41 to 63
are illegal. The top replaces such a code by index 0 and sign 0 ahead of the
E0 register, so the group contributes zero, and counts it. The bit layout of
codes, activations and sums at the ports is given in the Interface
Specification, section 3.

3.2 Tables
----------

Table entry j of a group, for token t, is the sum over the four elements of
digit i of +j times activation i of token t, where
j = 27·d0 + 9·d1 + 3·d2 + d3. Entry 0 is zero. A lookup returns the entry,
negated when the sign bit is set.

The widths of the intermediate values follow from INT8 activations and are
listed below.

=========================  ======  =======================================
Value                      Bits    Range
=========================  ======  =======================================
Table entry                10      -512 to 511
Signed lookup value        11      -512 to 512
Partition sum (8 groups)   14      -4,096 to 4,096
Side sum (32 groups)       16      -16,384 to 16,384
Tile sum (64 groups)       17      -32,768 to 32,768
Output                     16      tile sum saturated to -32,768 to 32,767
=========================  ======  =======================================

An SRAM word holds token t's entry in bits 10t+9 to 10t, and bits 63 to 60
are written as zero. The word address is the slot bit above the 6-bit index.

4. Hierarchy, units and row pipeline
====================================

4.1 Units
---------

The units and the modules that hold them are listed below.

===========================  ==========  =====================================
Unit                         Level       Modules
===========================  ==========  =====================================
Weight-code input            top         ``lgt_code_input``
Activation input and split   top         ``lgt_act_input``
Builder lanes                partition   ``lgt_builder_lane``
Lookup engines               partition   ``lgt_lookup_engine``, ``lgt_table_ram``
Partition adder tree         partition   ``lgt_part_tree``
Top reduction                top         ``lgt_reduce``
Output queue                 top         ``lgt_out_queue``
Sequencer                    top, clk    ``lgt_sequencer``
Register file                top, hclk   ``lgt_regfile``, ``lgt_snapshot_cdc``
Wrappers                     both        ``lgt_clock_gate``, ``lgt_sync``,
                                         ``lgt_reset_sync``
===========================  ==========  =====================================

A partition contains eight lookup engines, each with a two-port 128 by 64
SRAM (``fakeregfile_128x64`` behind ``lgt_table_ram``) that holds two
64-word table slots, eight builder lanes and the partition adder tree. The
top contains the input registers, the code and activation distribution, the
top reduction, the output queue, the sequencer and the AHB-Lite register
file.

The kit's behavioural model of the SRAM has single-port pins and ORs each
write into the old word. The project uses its own simulation model, written
from the Liberty pins, with plain overwrite. A read and a write of the same
address on one edge return the old word, and the design never relies on it
(section 5.4). ``wmask_in`` is driven to all ones.

4.2 Group assignment
--------------------

Side s (west 0, east 1), position p and engine e own group 2·(8p+e)+s.
The west side therefore takes activation elements 0 to 3 of every beat and
the even codes, and the east side elements 4 to 7 and the odd codes. Lane e
of the partition at position p captures beat b = 8p+e of its side. Because
the partitions are identical, a partition learns which beats are its own
from a beat-valid bit of the build-control bus, and the low three bits of
the beat index select the lane. The code bus of a side carries the 32 codes
of its groups as four slots of eight codes.

4.3 Row pipeline
----------------

The row pipeline is given below as the edge at which each register loads,
counted from the edge E0 that accepts the weight-code beat.

====  ==============================================  =====================
Edge  Register                                        Place
====  ==============================================  =====================
E0    weight-code input register, row valid, last,    top, south of centre
      read slot
E1    partition code register (58 bits)               partition, inner edge
E2    SRAM read address sampled, sign delayed         partition, logic column
E3    signed entry, 6 x 11 bits an engine             partition, logic column
E4    partition sum, 6 x 14 bits                      partition, inner edge
E5    partition sum inputs, 8 x 84 bits               top, centre
E6    west and east side sums, 2 x 6 x 16 bits        top, centre
E7    tile sum, saturated, written to the output      top, north of centre
      queue
====  ==============================================  =====================

When the queue is empty the row becomes the head at E7, and ``ps_valid`` is
high after E7 and sampled at E8. The latency is therefore 8 cycles against
the limit of 13. The five spare cycles are the allowance for stations that
timing may need on the long buses. Each station that is added goes into
this table and into the Bus Plan, and the ordering margin of section 5.4 is
checked again.

The sum of all eight partition sums with its saturation does not fit one
cycle, so E6 holds the two side sums, and the final add and the
saturation lie in front of the queue write at E7. The top keeps a valid and last shift
register from E0 to E6 that qualifies the returned sums, and the E7 stage
is the queue write, so the top never stalls the row pipeline. Each partition
keeps its own row-valid pipeline (v1 for the code register, v2, v3) only for
its read enables and clock gates. The E2 registers are gated by v1, the E3
registers by v2 and the E4 registers by v3.

5. Build pipeline, table slots and flow control
===============================================

5.1 Build pipeline
------------------

Chunk k is built into slot k mod 2 (SRAM address bit 6), and the rows of set
k read that slot. Sets and chunks are counted from the end of a core reset.
An activation beat b is accepted at edge A\ :sub:`b` into the top
activation register, together with its build-control fields (beat valid,
beat index, write slot and the partition reset). The build timing of beat b
at position p is given below.

========================  =====================================================
Edge                      Event
========================  =====================================================
A\ :sub:`b`               beat in the top activation and build registers
A\ :sub:`b` + p + 1       beat in the activation register of position p
C = A\ :sub:`b` + p + 2   lane e = b mod 8 of position p captures the group
C + 1 + j                 entry j (0 to 40) in the lane's write register
C + 2 + j                 SRAM samples the write of entry j
========================  =====================================================

A lane therefore writes its last entry 44 + p edges after its beat was
accepted. Beat 31 is the last beat and belongs to position 3, so the last
write of a chunk is sampled at A\ :sub:`31` + 47 at the latest, whatever
gaps the activation source leaves. The sequencer holds the chunk in the
writing state for 48 edges after beat 31 and then marks the slot ready.

With one beat a cycle, A\ :sub:`31` = A\ :sub:`0` + 31, the last write is
sampled at A\ :sub:`0` + 78 and the slot is ready at A\ :sub:`0` + 79. The
rebuild is thus complete 79 cycles after its first beat, against the limit
of 96, and the first row of the set can be accepted at A\ :sub:`0` + 80.

A station added to the activation and build-control path moves every write
one edge later, and the writing time grows by one edge with it.

5.2 Slot states
---------------

A slot is in one of the five states below.

==========  ==================================  ===================================
State       Entered                             Left
==========  ==================================  ===================================
EMPTY       at reset, or when the row with      when beat 0 of its chunk is
            ``wc_last`` of its set is accepted  accepted
RECEIVING   with beat 0 of its chunk            when beat 31 is accepted
WRITING     with beat 31 of its chunk           48 edges later
READY       48 edges after beat 31              when the first row of its set
                                                is accepted
ACTIVE      with the first row of its set       when the row with ``wc_last``
                                                is accepted
==========  ==================================  ===================================

5.3 Admission
-------------

The builder works on one chunk at a time, because each lane has one capture
register and each SRAM one write port. Beat 0 of a chunk is accepted only
when its slot is EMPTY, no slot is WRITING and the other slot is not
RECEIVING. Beats 1 to 31 are accepted while the slot is RECEIVING. A row is
accepted only when the slot of the current set is READY or ACTIVE and a
credit is free (section 5.5). Both ready outputs also need ``CTRL.ENABLE``
as the core sees it and ``core_reset`` low. They are decoded from registered
state only and never from the valid inputs.

5.4 Ordering of the SRAM ports
------------------------------

The two ports of an SRAM are ordered by timing, and no arbitration is
built. A slot becomes EMPTY at the edge X that accepts the row with
``wc_last`` of its set, and that row reads the slot at X + 2, the last read
of the set. Beat 0 of the next chunk for the slot is accepted at X + 1 at
the earliest, and its first write is sampled four edges after that, at
X + 5. A write therefore never reaches a slot that a row in flight can
still read, with a margin of three edges. In the other direction the first
row of a set is accepted one edge after the slot is READY, at least
A\ :sub:`31` + 49, and reads at A\ :sub:`31` + 51, four edges after the last
write.

A station added to the code path ahead of E2 uses one edge of the three.
Stations that would use all three must be matched by stations on the
activation and build-control path. The table checker of section 11.1
asserts at every SRAM that no write reaches a slot that a row in flight
can still read, and that no row reads a slot written after the row was
accepted.

5.5 Credits and output queue
----------------------------

The top never stalls the row pipeline, so every row in flight must find a
place in the output queue. A row holds a credit from the edge that accepts
it until the edge at which its sum is taken at ``ps_valid`` and
``ps_ready``. A row is accepted only when fewer than 16 rows hold credits,
and the queue has 16 entries, so it can never overflow.

The depth follows from the credit loop. With ``ps_ready`` high, a row taken
at E8 frees its credit in the count register, and a new row can use it at
the next edge. At one row a cycle, the rows accepted in the last L cycles
hold credits, where L is the latency, so the count must be allowed to reach
L and the number of credits must be at least L + 1. That is 9 for the
present 8 cycles and 14 when all five spare cycles are used. A depth of 16
is the next power of two and covers the limit of 13 cycles with two rows to
spare. When ``ps_ready`` falls, the rows in flight and the queue together
hold at most 16 rows, and ``wc_ready`` falls once all credits are taken.

5.6 Sustained rate
------------------

While set k is active, chunk k+1 is built into the other slot. That slot
was freed at the edge X that accepted the last row of set k-1, so beat 0 of
chunk k+1 can be accepted at X + 1 and the slot is ready at X + 80. Set k
starts at X + 1 and keeps one row a cycle, and its successor can start at
X + 81 without a gap when set k has at least 80 rows. Sets of 96 rows, the
size at which the rate is specified, leave 16 cycles for gaps in the
activation source. Shorter sets stall the rows until the next chunk is
ready.

5.7 Enable
----------

``CTRL.ENABLE`` low holds ``wc_ready`` and ``act_ready`` low and lets the
rows in flight drain, with ``ps_valid`` working as usual. A partly received
chunk is kept in the RECEIVING state and continues with its next beat once
the enable returns, and a chunk in WRITING becomes READY as usual.

6. Clocks, resets, crossings and scan
=====================================

6.1 Clocks
----------

``clk`` runs the datapath, the sequencer and the partitions. ``hclk`` runs
the register file and the fabric half of the crossings only. In shift mode
both clocks run at 200 MHz (5,000 ps). Setup uncertainty is 20 ps and hold
uncertainty 8 ps in every mode.

6.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer (``lgt_reset_sync``) whose first two flops clear
asynchronously. Its output passes through two plain ``clk`` flops before
the core uses it, so that ``core_reset`` is asserted and released
synchronously. Without them an assertion a fraction of a cycle before an
edge could reach the queue's read pointer and its count on different edges
and present an old row. ``rst_n`` reaches only the clear pins of the two
synchronizer flops. The synchronizer resolves its release, so the path from
the port is bounded by one period and has no hold check. The core logic takes ``core_reset`` as a
synchronous reset, and datapath registers have no reset. The partitions
receive ``core_reset`` as the reset bit of the build-control bus,
registered at every hop.

``hresetn`` is released in step with ``hclk`` by the fabric, as AHB
requires. The register file takes it directly as a synchronous reset and
can accept a transfer in the first cycle after it ends. Its copy into
``clk`` goes through a two-stage synchronizer, and so does the copy of
``core_reset`` into ``hclk``.

A core reset alone sets both slots EMPTY, clears the pipeline valid bits,
the queue, the credits and the core counters, and holds ``wc_ready``,
``act_ready`` and ``ps_valid`` low. The register file keeps its values. A
fabric reset alone returns the registers to their reset values, so
``CTRL.ENABLE`` falls and the core drains, and the core counters keep
counting. Each handshake between the domains is also cleared by the other
domain's reset, synchronized, so that neither side can be left half way.
The snapshot handshake is the exception: a core reset holds it (section
6.5), and the core's error flags are cleared only while the core sees
both resets. The effect at the ports is specified in the Interface Specification,
section 8.

6.3 Minimum reset lengths
-------------------------

A reset must last until every clock, pipeline and handshake that it clears
has seen it. The edges that each reset needs are counted below from the
edge at which it is first seen.

=============================================  ==============
Step of a core reset (``rst_n``)               Edges needed
=============================================  ==============
``core_reset`` through the two plain flops     2 clk
Sequencer, queue, credits, top valid bits      1 clk
Partition reset bit to position 3              5 clk
Lanes and row-valid pipeline of position 3     1 clk
Copy into ``hclk`` for STATUS.CORE_RESET       3 hclk
=============================================  ==============

The sequencer and the partition reset run in parallel, so the longest
chain in the core is 2 + 5 + 1 = 8 ``clk`` edges. The fabric side needs
3 ``hclk`` edges after ``core_reset`` rises. ``rst_n`` must be low for at
least 16 ``clk`` cycles and at least 8 ``hclk`` cycles, at least twice
each need.

=============================================  ==============
Step of a fabric reset (``hresetn``)           Edges needed
=============================================  ==============
Register file, synchronous                     1 hclk
Copy into ``clk``, one edge of phase           3 clk
Core enable and core half of the handshake     1 clk
=============================================  ==============

The fabric side needs 1 ``hclk`` edge and the core side 4 ``clk`` edges.
``hresetn`` must be low for at least 8 ``hclk`` cycles and at least 16
``clk`` cycles, which leaves at least four times each need. Both figures
apply to each reset at once, so that the limit also holds when the clocks
run at other rates, as in shift mode.

6.4 Restart after a core reset
------------------------------

The tile carries no chunk numbers at its ports. After a core reset both
upstream streams must restart from the oldest set whose ``ps_last`` was not
accepted, the weight codes with the first row of that set and the
activations with beat 0 of that set's chunk. The accumulator discards the
partial rows of that set. Without this rule a weight buffer that replays
set 5 could meet an activation source that continues with chunk 7, and the
tile would pair them without any error.

6.5 Crossings
-------------

The crossings between the two clocks are listed below. Every one carries a
maximum delay of one destination period with clock latency ignored, and a
false path for hold.

==========================  ===============  ==============================
Signal                      Direction        Structure
==========================  ===============  ==============================
``CTRL.ENABLE``             hclk to clk      two-stage synchronizer
``STATUS.ENABLE_SEEN``      clk to hclk      two-stage synchronizer
``hresetn`` copy            hclk to clk      two-stage synchronizer
``core_reset`` copy         clk to hclk      two-stage synchronizer
``STATUS.IDLE``             clk to hclk      two-stage synchronizer
Snapshot request            hclk to clk      two-stage synchronizer
Snapshot acknowledge        clk to hclk      two-stage synchronizer
Snapshot data, 130 bits     clk to hclk      held registers, copied on
                                             acknowledge
==========================  ===============  ==============================

The snapshot handshake is a four-phase level handshake that the fabric side
runs continuously. The core side captures the counters and the two error
flags (illegal code and, from release 1.1, saturated row) into held
registers when it sees the request and then raises the acknowledge. The fabric side copies them when it sees the
acknowledge. The held registers have no reset and change only at a capture,
so every copy reads one complete capture.

A core reset holds the handshake. The acknowledge keeps its level while
the core sees the reset, no capture is made, and the fabric's request
ignores the core reset. A round that the reset meets therefore completes
after it, and a capture is always copied before the next one is made.
The two error flags are kept over a core reset alone and taken by the
first capture after it. They are cleared only while the core sees both
resets, as at power-up, so ``hresetn`` alone also keeps them. A report
that a core reset delays comes at most 10 ``clk`` and 8 ``hclk`` edges
after ``rst_n`` rises: ``core_reset`` falls at the fifth ``clk`` edge at
the latest, the acknowledge at the sixth, and one round of 4 + 4 edges
follows.

Each of the four level changes of a round is seen by the other side after
at most three edges and answered at the next, four edges in all. A round
therefore takes 8 ``clk`` and 8 ``hclk`` edges, about 14 ``hclk`` cycles at
the functional rates. A value is copied at most 4 ``hclk`` cycles after its
capture and replaced one round later, so a read returns data at most about
19 ``hclk`` cycles old, within the bound of the Interface Specification,
section 7.

6.6 Scan and clock gating
-------------------------

Every flop except the synchronizer flops is a scan flop. The 40 chains each
belong to one clock domain. Chains 4p+i (i = 0 to 3) belong to partition
instance p, counted in the order ``u_part_w0`` to ``u_part_w3``,
``u_part_e0`` to ``u_part_e3``. Chains 32 to 38 are the top's ``clk``
chains and chain 39 the top's ``hclk`` chain. A chain holds at most about
1,000 flops, which leaves room for about 4,000 flops a partition and 7,000
in the top's ``clk`` domain. The scan outputs are tied low in the RTL until
the chains are stitched.

Clock gates are ICG cells (``ICGx2_ASAP7_75t_L`` behind ``lgt_clock_gate``)
with their test pin on ``scan_en``. They gate the builder lanes, the engine
and partition tree registers, and the top reduction and queue. The SRAM
read and write enables are forced low while ``scan_en`` is high.

7. Floorplan
============

7.1 Outline
-----------

The outline follows from the first synthesis, recorded in runs/. A
partition synthesized to 12,900 cells with a standard-cell area of
1,932 um², and its eight SRAMs of 8.36 um by 33.6 um (280.9 um² each) add
2,247 um². The top synthesized to 9,323 cells of its own with an area of
1,581 um². The sizes that follow at 63% utilization are given below.

==================================  ===================  ===================
Item                                Partition            Centre slab
==================================  ===================  ===================
Cells                               12,900               9,323
Cell area                           1,932 um²            1,581 um²
SRAM area                           2,247 um² (8)        0
Core area at 63%                    6,634 um²            2,510 um²
Size chosen                         68.04 um by 97.2 um  49.03 um by 97.2 um
Utilization at that size            63.2%                33.2%
==================================  ===================  ===================

The tile is two rows of 0.27 um, a partition and the clock strip high,
and six times as wide, and that width must hold the eight partitions, six
channels, two end margins and the slab. With the partition's core area at
63% and a slab of about 50 um, the two conditions give a partition height
of about 97 um. The partition is therefore 360 rows of 0.27 um (97.2 um)
high and 1,260 sites of 0.054 um (68.04 um) wide. The slab takes the
width that the row leaves. It is wider than the top's cells need at
synthesis, which leaves room for the scan and repair buffers and for the
north half of the slab, which holds all of the top but the code fan-out
(section 7.2).

At both levels the outer row height of the outline at the north and south
edges holds no standard-cell row, so that the rails on the outer row
edges and the vias on them stay inside the outline. The partition's
memory bands reach into these free rows.

The height and width of the outline are made up as below, and
617.22 um / 102.87 um gives the aspect of 6:1.

=============================  =====  ===========
Item                           Count  Height (um)
=============================  =====  ===========
Rows under the partitions      2      0.54
Partition                      1      97.2
Clock strip, 19 rows           1      5.13
Total                                 102.87
=============================  =====  ===========

=============================  =====  ===========
Item                           Count  Width (um)
=============================  =====  ===========
Partitions                     8      544.32
Channels                       6      19.44
End margins                    2      4.43
Centre slab                    1      49.03
Total                                 617.22
=============================  =====  ===========

The partitions of each side are moved by whole sites onto the top's M5
tracks, so the slab (284.04 um to 333.07 um) and the end margins (2.16 um
and 2.27 um) take what is left. The far edge of an end partition lies
about 307 um from the centre. The outline is fixed at RTL freeze
(section 12).

7.2 Arrangement
---------------

The partitions sit in one row with four on each side of the centre slab,
which holds the top logic. East instances are mirrored about the vertical
axis, so every partition has an inner edge towards the centre and an outer
edge. Position 0 abuts the slab, and channels of 3.24 um (at most 12 um)
separate the partitions of a side. The channels hold only the straight
connections between facing pins, the tie cells for unused partition inputs
and the top power grid. A clock strip of 5.13 um (19 rows) along the north
edge belongs to the top and carries the clock trunk, ``scan_en`` and the
scan chains.

In the centre slab the code fan-out takes the south half, and the
activation split, the reduction tree and the output queue take the north
half, so that the three do not crowd one region.

In a partition the eight SRAMs form four pairs. The two SRAMs of a pair
face a shared logic column with their pin edges, the one to the left of the
column mirrored, and their engines and lanes are placed in that column. Two
pairs are stacked on each logic column, so a partition has two logic
columns of 17.3 um that run its full height, with centres 17.0 um and
51.0 um from the inner edge. The through buses are repeated in these
columns.

The routed floorplans of both levels are shown below, with standard cells
coloured by the units of section 4.1 and the power grid, filler and tap
cells left out. The routed netlist is flat, so a cell without a unit in
its name takes the unit of the nearest register that it feeds.

.. figure:: images/lgt_tile_floorplan.png
   :width: 100%

   Tile floorplan with the centre slab enlarged (layouts of commit
   5793837, ``make floorplan-pictures``).

.. figure:: images/lgt_part_floorplan.png
   :width: 70%

   Partition floorplan. The SRAM of ``g_engine[n]`` is marked en, and the
   inner edge faces the centre slab (same layouts).

7.3 Pins
--------

Weight-code pins lie on the south edge of the centre slab. Activation,
partial-sum, AHB, clock, reset and scan pins lie on its north edge. The
slab spans 284.0 um to 333.1 um of the 617.22-um edges, so all of them
fall within the middle third (205.7 um to 411.5 um). Tile pins are on M5 and M7
at every second track (0.096 um and 0.128 um), which gives 18.2 pins a
micron. The lengths that the pins need are given below against the
49.03 um of each slab edge.

=================  ======  ====================  ====================
Tile edge          Pins    Every slot (um)       80% of the slots (um)
=================  ======  ====================  ====================
North              656     36.0                  45.0
South              451     24.7                  30.9
=================  ======  ====================  ====================

A partition has its code, sum, activation and build-control pins on its
inner and outer edges, and its clock and scan pins on its north edge, over
the logic column nearer the inner edge. Codes lie in the lower half, and
activations and sums in the upper half. A through bit enters and leaves
within one pin position, so that neighbours connect straight across a
channel. The pin order is given in the Bus Plan, sections 3 and 4.

7.4 Layers
----------

The routing layers are assigned as below. SRAMs block M1 to M4, so the
through buses cross them on M6.

==============  =================  ================================
Region          Signal layers      Power
==============  =================  ================================
Partition       M1 to M6           M1 and M2 rails, M5 and M6 straps
Top             M1 to M7           M7 straps, M8 and M9 mesh
==============  =================  ================================

8. Long buses
=============

Every bus between the centre and a partition feeds through the partitions
nearer the centre, because the end partitions sit behind three partitions
that own M1 to M6. The code and sum buses are combinational through a
partition and made of buffers only, so the end partition is one cycle from
the centre in each direction. A partition takes its own slot and passes the
others on shifted by one slot. The activation and build-control buses are
registered at every partition's inner edge and forwarded from that
register, because one pin cannot carry both a capture budget and a through
budget.

The stations, routes, layers and repeaters of every bus, and the path
budget of the end partition (667 ps), are given in the Bus Plan. The port
budgets that follow from it are given in the Partition Port Budgets.

9. Power
========

Each partition has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its power pins. The top drops M7 straps onto them and carries an M8 and
M9 mesh. The mesh is fed at assumed bump points on M9, and that assumption
is stated in the Integration Notes. The static drop limit of 3% a rail is
split into 1% inside a partition and 2% at the top, because the drops of
the two levels add.

Each SRAM is taken at 1.5 mW, 96 mW for the 64 macros. The kit's Liberty
view of the SRAM charges 1.345 pJ on every clock edge, about 8 mW an SRAM at
1.5 GHz, which would judge the drop at about five times the assumed load.
Power and drop are therefore computed with a run-time copy of the view
whose clock-pin energy is removed, and 1.5 mW is added to each instance.
The timing arcs are unchanged. Every power and drop figure that rests on
this view or on the project's own SRAM model is an estimate. Power figures
are recorded in runs/.

10. Size
========

``ENGINES`` is the number of lookup engines and builder lanes in a
partition. The accepted values are 8, 4 and 2, and the parameter is set
from the first synthesis to the value whose cell count comes nearest the
planning estimate. No logic is added to reach a size. With fewer engines
each engine reads its SRAMs in turn and each lane holds one capture
register for each group that it serves. The figures that change with
``ENGINES`` are listed below.

=======  ====================  ============  =========  ================
ENGINES  SRAMs an engine       Row interval  Latency    Station
         serves                (cycles)      (cycles)   allowance
=======  ====================  ============  =========  ================
8        1                     1             8          5
4        2                     2             9          4
2        4                     4             11         2
=======  ====================  ============  =========  ================

The cell counts are given below. The synthesized figures come from the
first synthesis, recorded in runs/.

=========================  ==================  ==============================
Source                     Partition           Top, own cells
=========================  ==================  ==============================
Planning estimate          35,000 cells        30,000 cells
Count by unit              25,000 cells        15,000 cells
First synthesis, cells     12,900              9,323
First synthesis, area      1,932 um²           1,581 um²
First synthesis, flops                         3,678 on ``clk``, 146 on
                                               ``hclk``
=========================  ==================  ==============================

With 8 engines a partition synthesizes to 12,900 cells, far below the
estimate of 35,000. Fewer engines would only move it further away, so
``ENGINES`` is 8, the largest accepted value, and 4 and 2 are not built.
The RTL stops at elaboration for any other value. Rows and rebuilds keep
the full rate of one row a cycle, with the latency of 8 cycles and the
station allowance of 5.

11. Verification and sign-off
=============================

11.1 Testbench
--------------

A reference model of the function comes before the RTL. The self-checking
testbench ``lgt_tile_tb`` runs at the top level, tests every partition
where it stands, and is written from this specification and the Interface
Specification. It compares every partial-sum row and its ``ps_last`` with
the reference model, in order. Its runs are listed below, and they are
made on the RTL and on the netlists.

=============  ===================================================================
Run            Stimulus and checks
=============  ===================================================================
workload       Sets of 96 rows with both sources always valid and ``ps_ready``
               high. Prints ``FIGURE rows_per_kcycle`` and
               ``FIGURE latency_cycles`` and writes the activity for power.
stalls         Random gaps in both sources, random ``ps_ready`` low periods and
               single rows between idle cycles. Credits and queue never overflow.
short_sets     Sets of 1 to 95 rows, many shorter than 41. Rows wait for the next
               chunk, and every table entry is checked.
back_to_back   From reset with both sources always valid and chunks back to
               back. Slot admission and every table entry.
illegal        Indices 41 to 63 in random places. Zero contribution, the
               ``ILLEGAL`` counter and the ``ERROR`` flag with write to clear.
enable         ``CTRL.ENABLE`` cleared and set during sets and chunks. Rows
               drain and a partly received chunk is kept.
resets         Each reset alone and both together, in mid-traffic, at the
               minimum lengths, from random start states and in each cycle of a
               snapshot round, with an access in the first cycle after each
               reset. Independent source and accumulator models follow the
               restart rule of section 6.4. A core reset a fraction of a cycle
               before an edge with rows queued and ``ps_ready`` high.
ahb            Every register, reset values, every ``hsize``, unmapped
               addresses, writes to read-only registers, back-to-back write
               and read, and a transfer in the first cycle after ``hresetn``.
=============  ===================================================================

The workload run measures ``rows_per_kcycle`` as the rows accepted times
1,000 over the cycles from the first to the last accepted row, and
``latency_cycles`` as the largest number of cycles over all rows from the
edge that accepts a row's codes to the first edge at which its sum is
presented. The limits are 1,000 rows a kilocycle and 13 cycles.

The table-entry comparison and the SRAM port-ordering assertion of
section 5.4 are made by a checker module, ``lgt_table_check``, that the
project's own simulation runs bind to the SRAM of every ``lgt_table_ram``.
At the first read of each set it compares every entry of the slot with the
reference model, and it checks the address and data of every read and the
mask, data and slot of every write. The sign-off testbench does not reach
inside the design, so the sign-off command runs it without the checker.
The stream handshake rules of the Interface Specification, section 4, are
asserted in every run.

11.2 Own checks
---------------

The project's own scripts cover the targets that the sign-off command does
not measure. Each is run in CI and has a fault run that must see it fail
on a broken input. They are listed below with their make targets.

=====================================  =========================================
Check (target)                         Scope
=====================================  =========================================
Table checker (``bench-tables``)       every SRAM entry against the model,
                                       SRAM port ordering
Four-state simulation (``xcheck``)     no control output unknown after reset
Core-reset sweeps                      ERROR reads 3 after each of 139 core
(``bench-core-reset``)                 resets placed over a snapshot round
                                       after a saturated row and an illegal
                                       code, on the patched sources
Scan shift (``scan-shift-part``,       a pattern through every chain of both
``scan-shift-tile``)                   levels, chain lengths, SRAM enables
                                       low throughout shift
Flat timing (``flat-timing``)          both levels with extracted parasitics,
                                       slow and fast, both modes
Equivalence (``equiv-part``,           final netlists against the RTL, with
``equiv-tile``)                        ``scan_en`` low
Floorplan and scan targets             utilization, keep-outs, pin sides and
(``check-floorplan-part``,             layers, macro orientation, scan flops,
``check-floorplan-tile``)              chains and their clocks, routing layers,
                                       and the Bus Plan: edge bus pin slots
                                       and facing pairs, 60 um repeater hops
                                       on the through nets, from the slab to
                                       position 0 and across the channels,
                                       register stations on every bus path,
                                       and cells in the channels; on the
                                       routed top, straight bus wires across
                                       the channels and the clock trunk and
                                       drops in the strip on M6 and M7 with
                                       buffers 60 um apart (scan nets not
                                       checked)
Flow gates (``gates-part``,            unconstrained ends, unmatched
``gates-tile``)                        constraints, legal placement, macros,
                                       supplies, SLVT share of at most 32%,
                                       routed nets, slack, router violations;
                                       a miss passes only under a pending row
                                       of its own grade, and no worse than
                                       the figure that the row states
=====================================  =========================================

The clock-tree slew at every tree pin is not checked by a script of its
own. The constraints set no clock slew limit, the sign-off command's
clocks check holds it at 60 ps, and the flow reports the insertion delay
and the offset between the partitions' registers and the top's for each
corner (the Integration Notes, section 4, give the figures).

11.3 Sign-off
-------------

Each level (``lgt_part`` and ``lgt_tile``) is signed off with the project's
sign-off command, and only its pass counts. It checks the testbench on RTL
and netlists, coverage and mutants, equivalence, the crossings, timing in
both modes at the slow and fast corners, the port budgets, the physical
checks and the static drop. The design is signed off when every level
passes and the own checks pass. Until then each miss is listed with its
figure. Results are recorded in runs/.

12. RTL freeze
==============

The RTL is frozen at commit ``6ff7b5c``, the last change to ``rtl/``. The
full pass through scan, clock trees, routing, GDS and sign-off at both
levels called for no RTL change: every miss it found was mended in the
constraints, the layout or the testbench. A later RTL change must name the
report, review finding or failing test that needs it.

Release 1.1 adds ERROR.SATURATED at the request of chip software, which
could not tell a saturated partial sum from a true 32,767 (Interface
Specification, section 6.2). The frozen RTL stays as it is. The change
stands as patches in ``eco/saturated``, which make applies to a copy, and
reaches the layout as an ECO on the routed top of release 1.0. The same
patches keep the error flags over a core reset alone, since a core reset
could lose the report of a row delivered just before it (the
core_reset_reports run, Verification Report, section 8). Release 1.1.1
carries both: its ECO adds 207 cells and removes 8 in the centre slab,
whose cells then take 2,437 um² (run eco-02), and keeps the snapshot's
acknowledge, request and illegal-code registers in place with new input
cones. Every grade's top is synthesized from the patched RTL, so release
1.5 lays the low-power top out again (run lp-06).

The outline that the freeze fixes is derived from the measured areas at
63% utilization, as section 7.1 gives. The figures below compare the
derivation with the routed layouts of the frozen RTL.

==============================  ==========================  ==========================
Item                            Partition                   Centre slab
==============================  ==========================  ==========================
Cells and SRAMs at synthesis    4,179 um²                   1,581 um²
Area at 63%                     6,634 um²                   2,510 um²
Area of the outline             6,613 um² (63.2%)           4,766 um² (33.2%)
Cells at the routed layout      2,658 um² (run part-07)     2,415 um² (run tile-05)
==============================  ==========================  ==========================

Scan, the clock tree, port and hold buffers and repair grew the
partition's cells by 38% over synthesis, and the routed partition is 74.8%
full with taps and SRAMs. The slab's cells grew from 1,581 um² to
2,415 um², half of the slab's area.

13. The 1.6 GHz grade
=====================

13.1 Grade
----------

The chip's faster bin runs the compute columns at 1.6 GHz, so the tile has
a second grade with ``clk`` at 625 ps at the slow corner. The grade has
the function of release 1.1 (ERROR.SATURATED included), the same outline
and the same pins, each on the layer and at the place of release 1.1, so
that the chip floorplan takes either grade. It is built from the frozen
RTL with the patches of ``eco/saturated`` applied to a copy, synthesized
and laid out afresh at 625 ps in a build folder of its own
(``make GRADE=1g6``), and signed off as ``lgt_part_1g6`` and
``lgt_tile_1g6``. Release 1.1 is unchanged.

The grade differs from the 1.5 GHz grade in the items below. Everything
else holds as specified above: ``hclk`` at 1.0 GHz, shift at 200 MHz,
uncertainties of 20 ps (setup) and 8 ps (hold), the drop split of 1% and
2%, the routing layers, the rows, the latency and both outlines.

=============================  ======================  ======================
Item                           1.5 GHz grade           1.6 GHz grade
=============================  ======================  ======================
``clk`` period                 667 ps                  625 ps
SRAM power an instance         1.5 mW                  1.6 mW (scaled with the
                                                       clock)
Tile port budgets (weight      235, 265 and 500 ps     235, 265 and 500 ps
codes, activations and sums,
AHB-Lite)
Partition port budgets         Budgets, sections 3-6   Budgets, section 9
Least input delay of a         0 ps                    15 ps
partition's data inputs
Rebuild, first beat to ready   96 cycles at most       96 cycles at most,
                                                       also a sign-off goal
=============================  ======================  ======================

The tile's port budgets are the chip's, so they keep their values in ps.
Scaled with the period they would be about 220 and 248 ps, which would give the
tile more time than the chip leaves it and leave the chip's side of each
path over its period. The 42 ps that the grade takes away therefore come
out of the tile's own paths and the partitions' margins.

The period and the partition budgets of both grades are set in one place,
``constraints/grades.sdc``, which the functional constraints of both levels
read. A grade's own sign-off modes read ``constraints/grade_1g6.sdc``
first, which selects it, and the grade's build sets ``LGT_GRADE``.

13.2 Closure plan
-----------------

Moved to 625 ps without change, the routed layouts of release 1.1 miss
in three places: a builder lane (``digit_neg_q`` into ``wdata_q``, about
-31 ps), the weight-code input into ``codes_q`` through the compare against
40 and its zeroing (about -29 ps, -34 ps flat), and registers inside the
partitions timed flat (about -36 ps). The long buses keep 24 ps or more.
The means planned for each class are listed below, cheapest first. A bus
station buys nothing here: the buses pass, and a station costs three
cycles a direction through the identical partitions, so none is planned
unless a run at 625 ps shows a bus path failing.

============================  ===============================================
Path class                    Means
============================  ===============================================
Builder lane                  Synthesis at 625 ps, which maps the lane's
(``digit_neg_q`` to           adder with SLVT cells and sizes it, then the
``wdata_q``)                  flow's repair. In reserve: the lane adder split
                              across a register within its 41 steps, which
                              the bench's bound checkers of the 41 step edges
                              allow only if no edge moves.
Weight-code input to          Synthesis and repair at 625 ps against the
``codes_q``                   unchanged 235 ps budget (SLVT and sizing of the
                              compare and zeroing). In reserve: the compare
                              moved behind ``codes_q``, which adds no cycle
                              but changes the RTL behind a define.
Registers inside a partition  SLVT and sizing by synthesis and repair at
(adder tree, lookup)          625 ps in the partition's own flow.
Feedthroughs (code and sum    Windows of 110 ps kept (Budgets, section 9).
buses)                        Hold pads kept off them by the least input
                              delay of 15 ps.
Long buses and stations       None. They keep 24 ps or more.
============================  ===============================================

No RTL change is planned. An RTL change would need a reason from a timing
report, keep the latency within 13 cycles, stand behind a define that only
the grade's design files and synthesis set, and keep every internal edge
that the bench's bound checkers fix: the SRAM read two edges after a row is
accepted, the 41 step edges of a builder lane, the clock gates by instance
and kind, and partition p quiet from edge 5 + p of a core reset.

13.3 Threshold voltages
-----------------------

At most 32% of the cells of each level may be SLVT. Synthesis at 625 ps
chooses among LVT, RVT and SLVT and the repair steps may swap to SLVT.
The 1.5 GHz grade uses 16.9% in the partition and 5.8% at the top. The
grade's first full runs used about 21% in the partition and 6 to 8% at the
top (runs grade-01 and grade-02), well inside the limit, which the flow
gates check at both levels.

13.4 Hold at the fast corner
----------------------------

Hold is repaired at both corners with the flow's margin, 12 ps in the
partition and 10 ps at the top, since the sign-off extraction reads fast
hold a few ps under the flow's and flat timing a few ps worse again. The
layout repairs against the functional constraints only, so hold in shift,
where ``scan_en`` is 1, is judged by sign-off and flat timing. More SLVT cells make data
paths faster at the fast corner as well, so hold is judged flat across
both levels at the fast corner, where every register is clocked. With a
least input delay of 0 ps the partition's hold repair padded the
feedthroughs and cost them their setup window. The grade's data inputs
therefore take 15 ps in both modes, since the same registers drive them
in shift. The launching register's clock-to-output is about 31 ps at the
fast corner, and the partitions' registers are clocked 14 to 24 ps after
the top's there, so a launch from the top can come as early as about 8 ps
after a partition's reference. The budget is therefore no proof of hold
between the levels: flat timing at the fast corner, with the real
arrivals, is the check of every path across a partition's pins
(Budgets, section 9).

13.5 Power and drop
-------------------

At 1.5 GHz the drop is 0.94% in a partition (run part-07) and 1.91% at
the top (run tile-05). The grade's clock is 6.7% faster and the SRAMs draw
1.6 mW, which takes the drop to about 1.01% and 2.04%, over both shares.
The grade's first partition measured 0.994% (run grade-02), 0.006 points
under its share. The grid change of each
level that brings it back within its share is given in section 13.6.

13.6 Power grid of the grade
----------------------------

The partition keeps the grid of the 1.5 GHz grade. At the grade's power
its drop is 0.994% on VDD and 0.832% on VSS (run grade-04), within its 1%
share by 0.006 points. The worst VDD node lies at (67.39, 34.56) um, at
the east edge of the logic band: the M5 VDD stripe at x = 65.06 um draws
0.60 mA from the M6 VDD stripe at y = 40.6 um and carries 0.34 mA of it
6 um south to the band's bottom row, with no M6 VDD stripe below, which
costs 5.4 mV of the 6.96 mV. M5 stripes of 0.216 um, the next width of
the kit's table, brought the drop to 0.63% (VDD) and 0.69% (VSS), but the
grid builder's M2 to M5 stacks on them then carry M4 pads 0.096 um tall,
an even multiple of the M4 minimum width, which the deck's rule M4.W.3
forbids (4,821 markers in the tile's windows, run grade-03). The wider
stripes were therefore dropped, and the partition's thin margin is listed
open.

At the top the drop peaks on VSS at the pins of the east end partition,
where the outermost VSS bump column stands 26 um inside the die edge and
the current runs along the M8 straps to it. M9 and the M8 straps that
reach the die edges are the tile's power pins, which stay those of
release 1.1, and M8 may be at most 2 um wide. The grade therefore adds
one 0.9 um VSS strap on M8 in the middle of each 4.8 um gap between the
pairs, ending 1 um short of both die edges. That raises the VSS
conductance of M8 by 1.45 times and leaves VDD, which stands lower
(1.61% at 1.5 GHz), as it is. The top's drop at the grade's power fell
from 2.044% to 1.837% (runs grade-03 and grade-04).

14. Spare cells and metal revisions
===================================

The 1.6 GHz grade is the tape-out base. Both of its levels carry spare
cells, so that a change found after the base masks are made can be done
in metal alone. A metal revision keeps every cell of the base in its
place, with its size and flavour and the fill around it, and changes only
wires and vias.

14.1 Spare sets
---------------

Spare cells come in sets of 21. A set holds the cells listed below, with
one tie-low cell that holds every spare input of the set low. The gates
are LVT. A set among ``clk`` logic takes its first two-input NAND and its
first inverter in SLVT, for a fix on a short ``clk`` path. The flops are
LVT scan flops with only ``QN``, as every register of the design is.

=============  ======================  =====  ==============================
Kind           Cell                    Count  Use
=============  ======================  =====  ==============================
nand2          NAND2x1                 4      any logic, with nor2 and inv
nor2           NOR2x1                  4
inv            INVx1                   4      also a second inversion of QN
aoi21          AOI21x1                 2      set and clear terms, mux legs
oai21          OAI21x1                 2
xor2           XOR2x2                  1      compare, parity
buf            BUFx6f                  1      a strong driver for a long net
flop           SDFHx1                  2      a new register bit
tie            TIELOx1                 1      holds the set's inputs low
=============  ======================  =====  ==============================

The x1 sizes are the smallest that the flow allows (the xp sizes crowd
pins). A set takes 8.96 um of row, about 2.42 um2, laid out over two rows
of about 4.5 um (a row ends with the cell that passes 4.5 um).

14.2 Sets by level
------------------

The sets stand on a regular grid over the rows that hold logic. The
partition takes eight, about 1% of its cells, which its area allows: the
placed cells of release 1.2 used 74.5% of the core against the floorplan
check's 75%, and eight sets add 0.3 points. The top takes fourteen, about
2% of its cells, and eight spare buffers beside its north-edge pin groups,
where a metal revision cannot add the buffer that an unread input needs.

=========  ====  ======================================================  =====
Level      Sets  Points (um from the origin)                             Cells
=========  ====  ======================================================  =====
lgt_part   8     x 16.5 and 50.5 (the logic columns beside the           168
                 memories), y 12, 40, 57 and 85 (the bands and the
                 middle)
lgt_tile   12    x 292.2, 308.6 and 325.0, y 10, 34, 58 and 82 (both     252
                 halves of the slab), clocked by ``clk``
lgt_tile   2     (315.0, 96.5) and (322.5, 96.5), over the register      42
                 file, clocked by ``hclk``
lgt_tile   8     buffers with a tie each at y 101.5, x 290, 297, 304,    16
                 311 and 318 (activations, weight codes, partial sums,
                 control) and 323.5, 325.7 and 328.5 (AHB-Lite, 325.7
                 at ``hwdata[2]``)
=========  ====  ======================================================  =====

A set's cells are placed on the free sites nearest to its point. A set
without a named clock takes the clock of most registers within 8 um of its
point, which is ``clk`` for every such set of both levels.

14.3 Hook-up and protection
---------------------------

Spare gates have their inputs on the set's tie-low cell and their outputs
open. A spare flop has ``D`` on the tie, ``CLK`` on its region's clock
(``clk``, or ``hclk`` for the sets over the register file), ``SE`` on the
scan enable of the nearest scan flop, and ``SI`` and ``QN`` in a scan
chain of its clock: the partition's four chains, the top's ``clk`` chains
32 to 38 and its ``hclk`` chain 39. A spare flop is therefore clocked by
the tree, timed, and flushed by scan shift like any register, and a
revision that uses it changes neither the tree nor a chain.

The sets are created after global placement and before any repair, with
a fixed status, so that legalization moves other cells around them. The
spare gates, ties and tie nets are marked dont_touch at once, so that
repair, buffering and hold fixing leave them as they are. The flops are
marked once the clock tree is built, since the tree builder stops on a
dont_touch sink. Every spare cell is named ``spare_<set>_<kind>_<n>``
(``spare_p03_nand2_1``, ``spare_t12_flop_0``, ``spare_tpin06_buffer_0``).
Sign-off's structure check finds nothing to allow on them (a gate with an
open output and tied inputs is none of its kinds), and it refuses an
allowance that matches no finding (run base-01), so the configurations
name the pattern in a comment only.

14.4 Scan chains by clock leaf
------------------------------

In the partition, a shift hop between flops of two leaf buffers sees the
skew between them at the fast corner, and with chains stitched by
location alone most hops needed a hold buffer (about 650 to 1,000 in a
partition). The base's partition therefore regroups each chain by clock
leaf once the tree is built: the flops of one leaf follow each other in
their own order, and the leaves follow in the order of their flops' mean
position. A chain keeps its flops and its ends. The effect is recorded
in run base-01.

14.5 Figures to measure
-----------------------

A script measures the spares on each level's final DEF: their count by
kind and level, their share of the level's cells and cell area, the
largest distance from any register to the nearest set, and their leakage
at the slow corner. It fails when a level's share lies outside 0.5 to
1.5% (partition) or 1.5 to 2.5% (top), when a register lies more than
35 um from a set, or when a spare is moved, resized, given another
flavour or connected other than as section 14.3 says. The SLVT share
stays within 32% at each level, the partition within the floorplan
check's 75% placed. The base measured the figures below (run base-04).

=================================  ==============  ==============
Figure                             lgt_part        lgt_tile
=================================  ==============  ==============
Spares, share of cells             168, 1.00%      310, 1.96%
Share of cell area                 0.74%           1.41%
Farthest register from a set       23.8 um         19.9 um
Spares' leakage, slow corner       2.49 uW         4.54 uW
SLVT share of the level            20.9%           7.2%
Placed, floorplan check            74.2%           87.8%
=================================  ==============  ==============

The leakage is an estimate: the kit's Liberty has no cell leakage, so
each cell takes the mean of its state leakages.

14.6 Metal revision 2: ERROR.RO_WRITE
-------------------------------------

The base is metal revision 1, and its ID reads 0x4C475401 as before. The
first metal-only revision, revision 2, changes the register file (Interface
Specification, section 6): a write to a read-only register gets the
two-cycle ERROR response and sets ERROR.RO_WRITE (bit 2, write 1 to
clear), and ID reads 0x4C475402. The RTL, bench and model change by the
patch set ``eco/ro_write``, applied over ``eco/saturated``.

The change is mapped as a difference on the base's routed top. The
address phase already forms the write of a mapped transfer
(``write_q``'s input) and the read multiplexer already forms ``hrdata``.
The revision adds:

=====================  ==========================================================
Net                    Function
=====================  ==========================================================
read-only address      ``haddr[2]`` or ``haddr[4]`` (every word but CTRL and ERROR)
refused                the mapped write of the address phase and the read-only
                       address
``error_first_q`` in   its old input or refused
``ro_write_q`` in      refused, or ``ro_write_q`` held while ``hresetn`` is high
                       and no write of 1 to ERROR bit 2 ends
``hrdata[2]``          the old bit, or ``ro_write_q`` when ERROR is addressed
``hrdata[1]``          the old bit, or 1 when ID is addressed
``hrdata[0]``          the old bit, and 0 when ID is addressed
=====================  ==========================================================

The nets that the difference taps (the mapped write, the ERROR write of
the data phase, the decodes of ERROR and ID, the old ``hrdata`` bits and
the buffered ports) are found in the base's netlist by an equivalence
match: every net's value under random words at the registers and ports is
compared with the function wanted, and a match is then proved by the
sign-off equivalence check of the whole revision. The difference is
mapped by synthesis onto the spare kinds alone, and each new cell takes
the nearest free spare of its kind (``ro_write_q`` a flop of an ``hclk``
set). ``hwdata[2]``, which the base leaves unread and unbuffered, enters
through the spare buffer beside its pin.

The nets whose pins change are listed before routing. The router, which
moves neighbouring wires to make way even where they are dont_touch, runs
in a session of its own on a copy of the edited layout in which every
other net's wiring is fixed, and the wiring of the changed nets is then
written into the edited database. The nets rerouted are therefore
exactly those listed. The revision starts from the filled base, so the
fill step finds no gap, and the GDS and the views follow as for the
base. The faults of the revision's configuration are planted in its
final DEF: a used spare moved by a site, the same spare in RVT, and each
item undone (``error_first_q`` back on its old input, the RO_WRITE flop's
input back on its tie, ``hrdata[1:0]`` back on the old multiplexer).

14.7 Revision checks
--------------------

The revision signs off on the locked 1.6 GHz limits with the base's
final, filled layout frozen: ports, pins, pin order, outline, placement,
the layers below the first metal with every cell and fill in place, and
the clock tree. No cell is added, removed, moved or resized, and no more
nets are rerouted than the stage listed. Fault runs of the configuration
must fail on a moved cell, on a cell of another flavour, and on each of
the three items of the change undone. The project's own checks of the
revision are flat timing with the base partition in both modes, scan
shift, equivalence with the patched RTL, and a DRC draw of every window
that a rerouted net crosses.

15. Power recovery of the tape-out base
=======================================

At 234.98 mW a tile (run base-04, typical corner, the locked workload),
the chip's 64 tiles take about 15 W. Release 1.4 lays the 1.6 GHz base
out again for power, as the low-power base ``1g6_lp``, with the
function, period, budgets, outline, pins, drop shares and spare sets of
release 1.3, and makes metal revision 2 again on it. Release 1.5 keeps
that partition and lays the top out again for the error flags kept over
a core reset (run lp-06): the tile then takes 221.053 mW, its own cells
12.897 mW. The figures below are those of release 1.4 (runs lp-01 to
lp-05). The assumed SRAM power stays 1.6 mW an instance.

15.1 Target
-----------

The target is a cut of 10% of the power beyond the assumed SRAM figure
at each level, taken from the unrounded base-04 figures and rounded
down. A partition's 27.765 mW holds 12.8 mW of assumed SRAM power and
14.965 mW besides, which includes the SRAM view's own leakage
(0.129 mW an instance) and the power of its pins and output nets as well
as the logic. The tile counts each partition at its own run's figure.

==========  ==========================  ==============================  ==========
Level       Base-04                     Bound                           Limit
==========  ==========================  ==============================  ==========
Partition   27.765 mW (12.8 + 14.965)   12.8 + 0.9 x 14.965 = 26.2685   26.26 mW
Tile        234.98 mW (102.4 + 132.58)  102.4 + 0.9 x 132.58 = 221.722  221.7 mW
==========  ==========================  ==============================  ==========

With partitions at 26.26 mW the top's own cells may take 11.62 mW,
against 12.865 mW in base-04; every 0.1 mW saved in a partition leaves
0.8 mW more to the top. The figure leaves out glitch power, since
sign-off's activity comes from a simulation without delays, and the
SRAMs' real power, for which the assumed figure stands. No change aimed
at glitches is counted.

The partition's figure is that of ``u_part_w0``, which carries three
code and three sum slots through, and the tile counts it eight times,
although the tile has twelve through slots a direction, not 24. A saving
on the through buses therefore counts about twice at the tile. The
release note gives the tile's figure with the through slots counted by
instance beside sign-off's.

15.2 Breakdown of the 1.3 base
------------------------------

A script of the project's own takes sign-off's per-instance power
report, its class figures and the level's pin table, and sums the power
by class and by unit (``make power-breakdown``). Named instances take
their unit from their name. Synthesized and repair cells take the unit
of the registers, memories and ports that their outputs reach, and cells
that reach only output ports are port buffers. The script fails if an
instance finds no unit or if its sums differ from sign-off's figures by
more than 0.5%. The partition of base-04 (run lp-01) is given below in
mW.

==============================  =======  =====  ======  =======  =====
Unit                            Clock    Regs   Comb    Macro    Total
==============================  =======  =====  ======  =======  =====
Port buffers                    0        0      3.731   0        3.731
Builder lanes                   0.025    1.179  1.607   0        2.812
Lookup engines                  0.031    1.800  0.890   0        2.721
Clock tree                      2.003    0      0       0        2.003
SRAMs (view) and their drivers  0        0      0.348   1.431    1.778
Partition adder tree            0.004    0.283  0.837   0        1.124
Activation and build staging    0        0.469  0.051   0        0.520
Code and row staging            0        0.203  0.035   0        0.238
Spares, scan ports              0        0.032  0.007   0        0.039
Total                           2.063    3.966  7.505   1.431    14.965
==============================  =======  =====  ======  =======  =====

By kind, internal power is 7.646 mW, switching 6.219 mW and leakage
1.100 mW, of which 1.031 mW is the SRAM view's. The 1,400 port buffers
are SLVT BUFx8 and take 1.994 mW internal and 1.623 mW switching. The
83 BUFx12f of the tree take 1.125 mW: 49 leaves (0.405 mW), the root,
the eight memories' buffers and the roots of 25 gated branches. Repair cells
take 0.90 mW, hold pads 0.173 mW of it.

The top's own 12.865 mW divides into the top reduction (3.793 mW), the
clock tree (2.332 mW), the code input and distribution (2.316 mW), the
output queue (1.898 mW), the top's port buffers (0.756 mW), the
activation input and distribution (0.722 mW), the sequencer
(0.372 mW), the cells that drive the partitions' pins (0.358 mW), the
register file (0.238 mW), the spares (0.057 mW) and the resets,
synchronizers and ties (0.023 mW). Registers take
6.630 mW of it, and the 4,491 hold pads 1.075 mW.

15.3 Levers
-----------

The levers are taken in the order of the breakdown. Each estimate comes
from the breakdown and the kit's Liberty energies at the typical corner,
and what each gave is measured by sign-off's power check on the runs of
run lp-03. Those runs scatter by about 0.2 mW from placement alone, so a
lever's figure is the difference of runs that differ in it.

==  =====================================  ==============  ==============  ==================
No  Lever                                  Estimate        Gave            Taken
==  =====================================  ==============  ==============  ==================
1   Port buffers: BUFx4f in LVT on every   0.7 to 1.0 mW   about 1.1 mW    yes, with the Bus
    port of the partition, through bits                    (runs a, b, f,  Plan, its check
    included (SLVT BUFx8 before)                           l, k, o)        and the drivers
2   Sizing on the workload's power:        0.3 to 0.6 mW   0.40 mW         yes, at placement,
    placement and repair price 1% of                       (runs h, f)     the tree and global
    power at 3% of area and spend setup                                    route
    slack beyond the target on it
3   Clock tree: LVT cells, BUFx8 at the    0.2 to 0.3 mW   about 0.3 mW    yes
    root and the gated branches' roots,                    (runs l, k, o,
    no BUFx12f leaves                                      n)
4   SRAM pin activity: address and write   at most 0.2 mW  \-              no: the RTL is
    data held while unused                                                 release 1.1's,
                                                                           which must rebuild
                                                                           unchanged
5   Clock gates at the top on ``clk``      about 0.3 mW    \-              no: a new gate
                                                                           needs an RTL patch
                                                                           of the top
6   Gate of ``act_q`` and ``bld_q`` in     about 0.3 mW    \-              no: the locked gate
    the partition                                                          checker fixes the
                                                                           partition's gates
==  =====================================  ==============  ==============  ==================

Lever 1 keeps the 60-um repeater spacing. An SLVT BUFx8 spends over
twice the internal energy of an LVT BUFx4f, and at the through inputs'
7 to 15 fF of wire the BUFx4f is within 2 ps of it at the slow corner.
The Bus Plan, section 6, its check, the drivers of the partition's
inputs (``port_driver`` of the grade, and sign-off's port drivers)
change together. The budgets and the crossing windows stay those of the
grade, since the through paths keep their setup slack in the partition's
sign-off and in flat timing. At w0 and e0 the code and activation inputs
are driven by the top's cells, not by a partition's output buffer, and
only flat timing sees that driver.

Lever 2 replaces a recovery pass between setup and hold repair at
global route: the router's power recovery changed no cell on the base
(run lp-03, run a), because it refuses while any end misses the stage's
margin, and the through sums read a few ps under it at global route.
Setup repair keeps the grade's 8-ps target at global route, which allows
for the port references that sign-off puts 7 ps later on the weight-code
inputs (run base-01), and gives only slack beyond it to power. The lane
path keeps about 17 ps in the partition's sign-off, against the 5 ps by
which flat timing reads it worse.

Lever 3 makes the partition's tree about 50 ps longer, and the top's
tree balances its registers against the partitions' insertion delay
from the partition's Liberty view.

The top keeps the settings of release 1.3. Pricing the workload's power
at the top's tree and global route, with no BUFx12f leaves in its tree,
gave 12.912 mW against 12.865 mW (run lp-03), so no lever is taken
there, and the tile meets its bound through the partitions: it needs
each partition at 26.104 mW or less with the top at 12.865 mW.

15.4 Power in the flow
----------------------

The flow's power runs on the workload's activity, not on the timer's
default. The testbench's workload is simulated on the RTL with the
ports of ``u_part_w0`` written as VCD (``make workload-vcd``), and the
router plays it on each stage's netlist, at the stage's own wire
estimate, at the typical corner with the SRAMs' run-time view
(``make part-workload-power``). Run lp-02 correlates that figure and a
second one, from the testbench run on the stage's netlist, with
sign-off's on base-04, and the wire estimates layer by layer. Ideas are
judged at global route, where the flow reads base-04 within 0.4% of
sign-off.

15.5 Hold and the clock trees
-----------------------------

A tree rebuilt for power moves the partition's leaves. Scan chains are
regrouped by leaf after the tree (section 14.4), so shift hold is
repaired on the new leaves, and scan shift is simulated through every
chain. The weight-code input into ``codes_q`` and ``hresetn`` into the
revision's RO_WRITE flop (9.4 ps of flat hold in release 1.3) are read
again by flat timing at the fast corner.

The top keeps its tree settings of release 1.3 and balances its
registers against the partitions' longer insertion delay. The
partitions' sums then pass with less hold in hand at the top's
registers, and the first low-power top padded 66 of the channel nets
between partitions, which the Bus Plan keeps straight. The low-power
top therefore keeps those nets from repair, and its hold pads stand in
the slab ahead of its registers. The ``hclk`` spare flops' clock
arrival is reported against that of the other ``hclk`` registers
(``make hclk-spares``), since the revision's RO_WRITE flop is one of
them.

15.6 Open
---------

Levers 4 to 6 are open with their estimates. The ``act_q`` and ``bld_q``
registers (203 flops) take 0.473 mW in the low-power partition (run
lp-04), about 2.3 uW a flop, against 0.43 uW a flop in the lanes, whose
registers stand behind gates. Their inputs change only when a beat
passes, so a gate that opens on a beat would save up to about 0.38 mW a
partition, 3 mW a tile. It would need a new partition gate, which the
locked gate checker refuses, and it waits for a locked bench that places
it.
