.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and their rules
.. ----------------------------------------------------------------------

===================================
Pibgorn-LGT Interface Specification
===================================

1. Design
=========

The tile ``lgt_tile`` takes weight rows and activation chunks on two
valid/ready streams and returns one row of partial sums for every weight
row on a third. All three streams run on the core clock ``clk``. A 32-bit
AHB-Lite slave on the fabric clock ``hclk`` holds the control, status,
error and counter registers. The function, the pipeline and the clocking
are described in the Tile Specification.

2. Ports
========

The ports of ``lgt_tile`` are listed below. No parameter is overridden at
the top.

================  ===  =====  =====  =============================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  =============================================
``clk``           in   1             core clock, 1.5 GHz
``rst_n``         in   1             core reset, active low, asserted
                                     asynchronously
``hclk``          in   1             fabric clock, 1.0 GHz, asynchronous to
                                     ``clk``
``hresetn``       in   1      hclk   fabric reset, active low, synchronous
``wc_valid``      in   1      clk    weight row valid
``wc_ready``      out  1      clk    weight row ready
``wc_data``       in   448    clk    64 codes of one row
``wc_last``       in   1      clk    last row of the current set
``act_valid``     in   1      clk    activation beat valid
``act_ready``     out  1      clk    activation beat ready
``act_data``      in   384    clk    8 elements by 6 tokens, INT8
``ps_valid``      out  1      clk    partial-sum row valid
``ps_ready``      in   1      clk    partial-sum row ready
``ps_data``       out  96     clk    6 saturated signed 16-bit sums
``ps_last``       out  1      clk    ``wc_last`` of the row
``hsel``          in   1      hclk   AHB slave select
``haddr``         in   12     hclk   AHB address
``htrans``        in   2      hclk   AHB transfer type
``hwrite``        in   1      hclk   AHB write
``hsize``         in   3      hclk   AHB size
``hwdata``        in   32     hclk   AHB write data
``hready``        in   1      hclk   AHB bus ready
``hreadyout``     out  1      hclk   AHB slave ready
``hresp``         out  1      hclk   AHB response, 1 for ERROR
``hrdata``        out  32     hclk   AHB read data
``scan_en``       in   1             scan shift enable
``scan_in``       in   40            scan chain inputs
``scan_out``      out  40            scan chain outputs, low until stitched
================  ===  =====  =====  =============================================

The port timing at the tile boundary is given below against the period of
the port's clock. Input delays are the arrival after the edge, and output
delays the time required before the next edge.

======================================  ============  ============  ========
Ports                                   Input (ps)    Output (ps)   Period
======================================  ============  ============  ========
``wc_*``                                235           235           667
``act_*``                               265           265           667
``ps_*``                                265           265           667
AHB-Lite and ``hresetn``                500           500           1,000
Every port in shift mode                1,000         1,000         5,000
======================================  ============  ============  ========

3. Data formats
===============

3.1 Weight codes
----------------

Code j (0 to 63) of a row is ``wc_data[7j+6:7j]``. Bit 6 of the code is
the sign and bits 5 to 0 are the index. Code j weights elements 4j to 4j+3
of the chunk with w0 to w3 in element order, where each weight is -1, 0 or
+1. The code of a group is the balanced-ternary value
u = 27·w0 + 9·w1 + 3·w2 + w3, with index \|u\| and the sign set when u is
negative. Index 0 with sign 1 is taken as zero.

Indices 41 to 63 are illegal. An illegal code contributes zero to the row,
whatever its sign, and is counted in ``ILLEGAL`` (section 6).

3.2 Activations
---------------

Element e (0 to 7) of token t (0 to 5) is ``act_data[64t+8e+7:64t+8e]``, a
signed two's-complement byte. A chunk is 256 elements sent as 32 beats in
order, and beat b carries elements 8b to 8b+7. The stream has no last
signal, and the tile counts the beats.

3.3 Partial sums
----------------

Token t of a result is ``ps_data[16t+15:16t]``. For a row of set k and the
activations a of chunk k, it is

   S(t) = sum over g = 0 to 63 and i = 0 to 3 of w(g, i) · a(4g+i, t),

where w(g, i) is weight i of code g, and all weights of an illegal code are
zero. S(t) lies between -32,768 and 32,768 and is saturated to the signed
16-bit range, so only +32,768 changes (to 32,767). ``ps_last`` equals
``wc_last`` of the row.

4. Handshakes
=============

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both high. The rules below apply to all three streams.

* The tile's ``wc_ready`` and ``act_ready`` depend on registered state
  only. No path runs from ``wc_valid``, ``act_valid`` or their data to a
  ready output in the same cycle.
* ``ps_valid``, ``ps_data`` and ``ps_last`` depend on registered state
  only, and never on ``ps_ready`` in the same cycle.
* A source may raise and drop its valid in any cycle. Data is sampled only
  at a transfer.
* Once ``ps_valid`` is high it stays high, with ``ps_data`` and ``ps_last``
  unchanged, until the transfer. A core reset is the only exception.
* The accumulator may hold ``ps_ready`` low for any number of cycles, and
  may derive it from ``ps_valid``.
* Neither ready output nor ``ps_valid`` is high while the logic behind the
  port is in reset (section 8).

5. Stream ordering and timing
=============================

5.1 Chunks and sets
-------------------

A set is the rows from the first row after a core reset, or after a row
with ``wc_last``, up to and including the next row with ``wc_last``. A set
has at least one row. The k-th set after a core reset is computed with the
k-th chunk after that reset, counting from zero. The tile holds two chunks
at most, one being used and one being built, and admits them as below.

=====================================  ======================================
Transfer                               Accepted at the earliest
=====================================  ======================================
Beat 0 of chunk k+1                    49 edges after beat 31 of chunk k
Beat 0 of chunk k+2                    1 edge after the last row of set k
Beats 1 to 31 of a chunk               1 edge after the beat before
First row of set k                     49 edges after beat 31 of chunk k
Next row of a set                      1 edge after the row before
=====================================  ======================================

All the conditions apply together, and ``CTRL.ENABLE`` and the credits of
section 5.2 also gate them. With one beat a cycle a chunk is ready 79
cycles after its beat 0, and its first row can be accepted at the 80th
edge.

The upstream sources must not wait on each other in a way that the rules
above cannot satisfy. The activation source must be able to send chunk k+1
while set k is being accepted, and the weight source must be able to send
all of set k before chunk k+2 is sent.

5.2 Rows and results
--------------------

Every accepted row returns exactly one partial-sum row, in the order in
which the rows were accepted. With the queue empty, a row accepted at edge
E0 has ``ps_valid`` high in the cycle after E7 and can be taken at E8. The
latency is 8 cycles against the limit of 13. Later rows wait behind rows
that ``ps_ready`` holds back.

A row holds one of 16 credits from the edge that accepts it until the edge
at which its sum is taken. ``wc_ready`` is low while all 16 credits are
held. With ``ps_ready`` high, the activation source sending one beat a
cycle and sets of at least 80 rows, the tile accepts one row every cycle.

5.3 Enable
----------

``CTRL.ENABLE`` is synchronized into ``clk``. After the ``hclk`` edge that
clears it, ``wc_ready`` and ``act_ready`` fall, and no transfer on either
input stream is accepted later than the fourth ``clk`` edge after that
``hclk`` edge. Rows already accepted drain and are returned as usual. A
partly received chunk is kept and continues with its next beat once the
enable is set again. ``STATUS.ENABLE_SEEN`` shows the enable as the core
sees it.

6. Register file
================

6.1 AHB-Lite behaviour
----------------------

The slave follows AHB-Lite with the rules below.

* A transfer is taken at an ``hclk`` edge with ``hsel``, ``hready`` and
  ``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY give an OKAY response
  and have no effect.
* Mapped addresses respond OKAY with zero wait states. Read data is driven
  in the data phase. Write data is taken at the end of the data phase, and
  the register holds the new value from that edge, so a read that follows
  at once returns it.
* An unmapped word address (0x020 to 0xFFC) gives a two-cycle ERROR
  response, ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with
  ``hreadyout`` high. A write to it changes nothing.
* ``hreadyout`` is high in every cycle except the first cycle of an ERROR
  response.
* Every ``hsize`` is taken as a whole-word access, and ``haddr[1:0]`` is
  ignored. A write of any size writes all 32 bits of ``hwdata``.
* A write to a read-only register is ignored with an OKAY response.
* Bits that no field uses read as zero, and writes to them are ignored.
* ``hrdata`` is defined only in the data phase of a read of a mapped
  address.
* Reset behaviour is given in section 8.

6.2 Register map
----------------

The registers are listed below. The offsets are byte addresses within the
slave's 4-KB space.

======  =======  ======  ==========  =================================================
Offset  Name     Access  Reset       Contents
======  =======  ======  ==========  =================================================
0x000   CTRL     RW      0           [0] ENABLE
0x004   STATUS   RO      see below   [0] ENABLE_SEEN, [1] CORE_RESET, [2] IDLE,
                                     [3] SNAPSHOT_VALID
0x008   ERROR    W1C     0           [0] ILLEGAL_CODE
0x00C   ROWS     RO      0           rows accepted since core reset
0x010   SETS     RO      0           rows with ``wc_last`` accepted since core reset
0x014   CHUNKS   RO      0           chunks fully received since core reset
0x018   ILLEGAL  RO      0           illegal codes accepted since core reset
0x01C   ID       RO      0x4C475401  constant
======  =======  ======  ==========  =================================================

The fields are specified below.

==================  ==================================================================
Field               Behaviour
==================  ==================================================================
ENABLE              Allows both input streams. Reset value 0.
ENABLE_SEEN         ENABLE as the core sees it, synchronized back into ``hclk``.
CORE_RESET          1 while ``core_reset`` is asserted, synchronized into ``hclk``.
IDLE                1 when no row is in flight, the output queue is empty and no
                    chunk is RECEIVING or WRITING, synchronized into ``hclk``.
SNAPSHOT_VALID      1 once a snapshot has completed since ``hresetn``. Reset value 0.
ILLEGAL_CODE        Set when a snapshot reports that an illegal code was accepted
                    since the previous snapshot. Writing 1 clears it, writing 0
                    has no effect. A set in the same cycle as the clearing write
                    wins.
ROWS to ILLEGAL     Values of the latest completed snapshot (section 7). The 32-bit
                    counters wrap. Reset value 0 until the first snapshot after
                    ``hresetn``.
==================  ==================================================================

ENABLE_SEEN, CORE_RESET and IDLE have no reset of their own and show the
synchronized state of the core two or three ``hclk`` edges after it
changes. The counters in the core are cleared by a core reset only. An
illegal code is counted once for each code, so a row with three illegal
codes adds three.

7. Counter snapshots
====================

The four counters and the illegal-code flag live in the ``clk`` domain and
are read through snapshots. The fabric side runs a four-phase request and
acknowledge handshake continuously. The core side captures all four
counters and the flag on one ``clk`` edge and acknowledges, and the fabric
side copies them into its registers on one ``hclk`` edge. The flag is
cleared in the core at every capture, so each illegal code is reported by
one snapshot, unless a core reset comes first.

While both domains run, a read of ROWS, SETS, CHUNKS or ILLEGAL returns a
value that the core held at most 40 ``hclk`` cycles before the read's data
phase, and an illegal code sets ILLEGAL_CODE at most 40 ``hclk`` cycles
after it was accepted. A read returns the complete old or the complete new
value of one register. Reads of two registers can come from different
snapshots, so software that compares counters must allow for one snapshot
of difference.

8. Resets
=========

Each reset is described below with its minimum length, which covers the
clocks, pipelines and handshakes that it clears. Both lengths of a reset
apply at once.

=============  ===========================  ==================================================
Reset          Minimum length               Effect
=============  ===========================  ==================================================
``rst_n``      16 ``clk`` and 8 ``hclk``    Both slots empty, rows in flight and queued rows
               cycles                       discarded, credits free, core counters cleared.
                                            ``wc_ready``, ``act_ready`` and ``ps_valid`` low.
                                            The register file keeps its values and answers
                                            AHB transfers, and STATUS.CORE_RESET is 1.
``hresetn``    8 ``hclk`` and 16 ``clk``    Registers to their reset values, so ENABLE falls
               cycles                       and the core drains. AHB transfers are ignored
                                            with ``hreadyout`` high and ``hresp`` low. The
                                            core counters keep counting and the partial-sum
                                            stream is unaffected.
=============  ===========================  ==================================================

The timing of each reset at the ports is as follows.

* ``rst_n`` falls between two ``clk`` edges. Transfers at the next two
  edges complete normally. After the second of them, ``wc_ready``,
  ``act_ready`` and ``ps_valid`` are low.
* After ``rst_n`` rises, they stay low until the fourth ``clk`` edge, or
  the fifth when the synchronizer resolves late. From the first cycle after
  that the ready outputs follow their normal rules, and a transfer in that
  cycle is accepted.
* ``hresetn`` is sampled at ``hclk`` edges. From the first edge that samples
  it low, the slave drives ``hreadyout`` high and ``hresp`` low and ignores
  every transfer. A write whose data phase ends at that edge is discarded.
* A transfer whose address phase is at the first edge that samples
  ``hresetn`` high is accepted normally.
* After ``hresetn`` the counter registers read zero until the first
  snapshot completes, and SNAPSHOT_VALID then reads 1.

After a core reset both upstream streams must restart from the oldest set
whose ``ps_last`` was not accepted, the weight source with the first row of
that set and the activation source with beat 0 of that set's chunk. The
accumulator discards the rows of that set that it received before the
reset. The tile has no chunk numbers at its ports, so this is a rule for
the system.

9. Requests that meet on one resource
=====================================

The outcome of every case in which two requests meet on one register,
memory or handshake is given below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - SRAM read and write of the same slot on one edge
     - Cannot happen. A slot is written only after the last row of the set
       that read it has passed its read, and read only after its chunk is
       written (Tile Specification, section 5.4). The testbench asserts it
       at every SRAM.
   * - Last row of a set and beat 0 of the chunk for the same slot
     - Beat 0 is accepted one edge after the last row at the earliest,
       because ``act_ready`` is decoded from the slot state.
   * - Chunk becomes ready and the first row of its set
     - The row is accepted one edge after the slot is ready at the
       earliest.
   * - Row taken at ``ps`` and row accepted at ``wc`` on one edge
     - Both take effect. The credit count changes by the difference.
   * - AHB write of 1 to ILLEGAL_CODE in the same cycle as a new error
       report
     - The error wins, and the bit is set after that edge.
   * - Write to clear against a later error
     - An illegal code accepted before the clearing write but reported by
       a later snapshot sets the bit again after the write. The clear
       removes only reports completed before its edge.
   * - Core reset against an illegal code not yet reported
     - An illegal code accepted less than one snapshot round before a core
       reset may never set ILLEGAL_CODE, because the reset clears the flag
       in the core. The ILLEGAL counter restarts from zero.
   * - Snapshot copy and a register read in the same cycle
     - The order is free. The read returns the complete old or the
       complete new value.
   * - ``CTRL.ENABLE`` falls with rows in flight
     - The rows drain and are returned. A partly received chunk is kept.
       Transfers up to the fourth ``clk`` edge after the write may still be
       accepted (section 5.3).
   * - ``rst_n`` against ``wc`` and ``act`` transfers
     - Transfers at the first two ``clk`` edges after ``rst_n`` falls
       complete, and the rows and beats are then discarded. No transfer is
       accepted while ``core_reset`` is asserted. The first cycle after it
       ends can carry a transfer.
   * - ``rst_n`` against ``ps`` transfers, and ``ps_ready`` against a reset
     - A row presented before ``core_reset`` rises and taken at that edge
       is delivered. From then on ``ps_valid`` is low, the queue is empty and
       ``ps_ready`` is ignored. The queue's pointers and count are cleared on
       one edge, so no old row is presented after the reset.
   * - Core reset against the upstream streams
     - Both streams restart from the oldest set whose ``ps_last`` was not
       accepted, with that set's chunk, and the accumulator discards that
       set's partial rows (section 8). A source that continued where it had
       stopped would pair rows with the wrong chunk without any error.
   * - ``rst_n`` against an AHB transfer
     - No effect on the transfer. Reads return the latest completed
       snapshot, and STATUS.CORE_RESET reads 1 within three ``hclk`` edges.
   * - ``rst_n`` against the snapshot handshake
     - The core side stops capturing and drops its acknowledge. The held
       data does not change, so a copy made on an acknowledge seen late is
       complete. The fabric side sees CORE_RESET and drops its request. A
       new round starts after the reset, and its counters start from zero.
   * - ``hresetn`` against ``wc``, ``act`` and ``ps`` transfers
     - ENABLE falls and the core sees the reset through a synchronizer, so
       the input streams stop within four ``clk`` edges and the rows drain.
       The ``ps`` stream is unaffected.
   * - ``hresetn`` against an AHB transfer
     - Transfers are ignored while it is sampled low, and a write whose data
       phase ends at the first such edge is discarded. A transfer in the
       first cycle after it is accepted.
   * - ``hresetn`` against the snapshot handshake
     - The fabric side drops its request and clears its copies and
       SNAPSHOT_VALID. The core side sees the reset through a synchronizer
       and drops its acknowledge. A new round starts only after the fabric
       side sees the acknowledge low.
   * - ``rst_n`` and ``hresetn`` together
     - Each has the effect above. The handshake starts again after the
       later of the two ends.
