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
``clk``           in   1             core clock, 1.5 GHz (1.6 GHz in the
                                     1.6 GHz grade)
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
``scan_out``      out  40            scan chain outputs
================  ===  =====  =====  =============================================

The port timing at the tile boundary is given below against the period of
the port's clock, with that of the 1.6 GHz grade in parentheses. The
budgets in ps are the same in both grades. Input delays are the arrival
after the edge, and output delays the time required before the next edge.

======================================  ============  ============  ========
Ports                                   Input (ps)    Output (ps)   Period
======================================  ============  ============  ========
``wc_*``                                235           235           667 (625)
``act_*``                               265           265           667 (625)
``ps_*``                                265           265           667 (625)
AHB-Lite and ``hresetn``                500           500           1,000
Every port in shift mode                1,000         1,000         5,000
======================================  ============  ============  ========

Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 4p to
4p+3 are the four chains of partition instance p, counted in the order
``u_part_w0`` to ``u_part_w3``, ``u_part_e0`` to ``u_part_e3``, and
``scan_out[4p+i]`` is the output of that partition's chain i. Chains 32 to
39 are the top's own. The chains are stitched in layout, so every
``scan_out`` bit of the RTL is tied low.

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
``wc_last`` of the row. A row in which any token saturated is reported by
ERROR.SATURATED (section 6.2); the partial sums carry no mark of it.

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
* ``wc_ready``, ``act_ready`` and ``ps_valid`` are each a register ANDed
  with the inverse of ``core_reset``, so none of them is high while the
  core is in reset. ``ps_ready`` is ignored during the core reset
  (section 8).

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
Beat 0 of chunk 0                      5th edge after ``rst_n`` rises
                                       (section 8)
Beat 0 of chunk k+1                    49th edge after beat 31 of chunk k
Beat 0 of chunk k+2                    1 edge after the last row of set k
Beats 1 to 31 of a chunk               1 edge after the beat before
First row of set k                     49th edge after beat 31 of chunk k
Next row of a set                      1 edge after the row before
=====================================  ======================================

All the conditions apply together, and ``CTRL.ENABLE`` and the credits of
section 5.2 also gate them. The slot of chunk k becomes READY on the 48th
edge after the edge that accepts its beat 31, and ``wc_ready`` and
``act_ready`` can rise in the cycle that follows. With one beat a cycle, beat 31 is accepted 31
edges after beat 0, the slot is READY on the 79th edge after beat 0, and
the first row of the set can be accepted at the 80th.

The upstream sources must not wait on each other in a way that the rules
above cannot satisfy. The activation source must be able to send chunk k+1
while set k is being accepted, and the weight source must be able to send
all of set k before chunk k+2 is sent.

5.2 Rows and results
--------------------

Every accepted row returns exactly one partial-sum row, in the order in
which the rows were accepted. A row accepted at edge E0 with the queue
empty has ``ps_valid`` high in the cycle after E7, and is taken at E8 when
``ps_ready`` is high. The latency is 8 cycles against the limit of 13.
Later rows wait behind rows that ``ps_ready`` holds back.

The row valid bit is carried by a shift register from E0 to E6. E6 holds
the west and east side sums, 2 x 6 x 16 bits, and the final add and the
saturation lie in front of the queue write at E7. The queue is a head
register and 15 stored rows. While the queue holds rows, each transfer
presents the next row in the following cycle. ``ps_data`` and ``ps_last``
come straight from registers, and ``ps_valid`` is a register gated by the
core reset (section 4). ``ps_last`` is 0 from the third ``clk`` edge after
``rst_n`` falls until the first row after the reset is presented, and
``ps_data`` has no reset.

A row holds one of 16 credits from the edge that accepts it until the edge
of its ``ps`` transfer. ``wc_ready`` is low while all 16 credits are held,
and a credit freed at an edge can be used by a row at the next edge. With
``ps_ready`` high, the activation source sending one beat a cycle and sets
of at least 80 rows, the tile accepts one row every cycle.

5.3 Enable
----------

``CTRL.ENABLE`` is synchronized into ``clk`` by two flops. After the
``hclk`` edge that sets it, the first transfer on either input stream can
come at the fourth ``clk`` edge, or at the fifth when the synchronizer
resolves late. After the ``hclk`` edge that clears it, ``wc_ready`` and ``act_ready`` fall, and the
last transfer on either input stream can come at the third ``clk`` edge
after that ``hclk`` edge, or at the fourth when the synchronizer resolves
late. The synchronized copy of ``hresetn`` also drops the enable in the
core, with the same count from the fall of ``hresetn``, so the enable
falls even if ``hclk`` stops. Rows already accepted drain and are
returned as usual. A partly received chunk is kept and continues with its
next beat once the enable is set again. ``STATUS.ENABLE_SEEN`` shows the
enable as the core holds it. ``hclk`` may stop only while ``hresetn`` is
low.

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
* From metal revision 2 (release 1.3), a write to a read-only register
  (STATUS, ROWS, SETS, CHUNKS, ILLEGAL, ID) is refused: it gets the same
  two-cycle ERROR response, sets ERROR.RO_WRITE, and changes nothing else.
  Reads, and writes to CTRL and ERROR, are unchanged.
* ``hreadyout`` is high in every cycle except the first cycle of an ERROR
  response. ``hreadyout`` and ``hresp`` come from registers only. After
  power-up they are unknown until the first ``hclk`` edge that samples
  ``hresetn`` low, and a testbench judges them only from then on.
* ``hsize``, ``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:2]`` are
  ignored. Every access is a whole-word access. A write to CTRL uses only
  bit 0 of ``hwdata``, and a write to ERROR only bits 0 to 2 (bits 0 and
  1 before revision 2). From revision 2 ``hwdata[2]`` is read.
* Before revision 2, a write to a read-only register is ignored with an
  OKAY response.
* Bits that no field uses read as zero.
* ``hrdata`` shows the register selected by the address of the last
  transfer taken, so outside the data phase of a read it shows the last
  addressed register. After an unmapped address it shows the register
  with the same ``haddr[4:2]``, and after a refused write the refused
  register. Read data during an ERROR response carries no meaning for
  the master. The address register resets to CTRL.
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
0x008   ERROR    W1C     0           [0] ILLEGAL_CODE, [1] SATURATED, [2] RO_WRITE
0x00C   ROWS     RO      0           rows accepted since core reset
0x010   SETS     RO      0           rows with ``wc_last`` accepted since core reset
0x014   CHUNKS   RO      0           chunks fully received since core reset
0x018   ILLEGAL  RO      0           illegal codes accepted since core reset
0x01C   ID       RO      0x4C475402  constant; the last byte is the metal
                                     revision (0x01 in releases 1.0 to 1.2)
======  =======  ======  ==========  =================================================

ERROR.SATURATED was added in release 1.1 as a change to the routed
release 1.0 tile. In release 1.0, bit 1 of ERROR reads zero and a write to
it has no effect. ERROR.RO_WRITE and the refused write were added in
release 1.3 as metal revision 2 of the 1.6 GHz base. Before it, bit 2 of
ERROR reads zero and ID reads 0x4C475401.

The fields are specified below.

==================  ==================================================================
Field               Behaviour
==================  ==================================================================
ENABLE              Allows both input streams. Reset value 0.
ENABLE_SEEN         The core's enable register, which changes at the ``clk`` edge
                    at which the ready registers follow ENABLE, synchronized into
                    ``hclk``. Reads 0 while the core is in reset.
CORE_RESET          1 while ``core_reset`` is asserted, synchronized into ``hclk``.
IDLE                1 when no credit is held (no row in flight or queued) and no
                    slot is RECEIVING or WRITING, synchronized into ``hclk``.
                    Reads 1 during the core reset.
SNAPSHOT_VALID      1 once a snapshot has completed since ``hresetn``. Reset value 0.
ILLEGAL_CODE        Set when a snapshot reports that an illegal code was accepted
                    since the previous snapshot. Writing 1 clears it, writing 0
                    has no effect. A set in the same cycle as the clearing write
                    wins.
SATURATED           Set when a snapshot reports that, since the previous
                    snapshot, a row with at least one saturated token was
                    written into the output queue. Writing 1 to bit 1 clears
                    it, writing 0 has no effect. A set in the same cycle as the
                    clearing write wins.
RO_WRITE            Set at the end of the address phase of a refused write (a
                    write to a read-only register), the edge that starts its
                    ERROR response. Writing 1 to bit 2 clears it at the end of
                    that write's data phase, writing 0 has no effect. A set on
                    the same edge as the clearing write wins. ``hresetn``
                    clears it. The three bits of ERROR are set and cleared
                    independently.
ROWS to ILLEGAL     Values of the latest completed snapshot (section 7). Reset
                    value 0 until the first snapshot after ``hresetn``.
==================  ==================================================================

ENABLE_SEEN, CORE_RESET and IDLE have no reset of their own. ENABLE_SEEN
and CORE_RESET follow their core registers by two or three ``hclk`` edges.
IDLE is registered in the core, so it trails the core state by one
``clk`` edge plus two or three ``hclk`` edges.

The counters in the core count at the ``clk`` edges below, are cleared by
a core reset only and wrap at 2\ :sup:`32`.

=======  ===========================================================
Counter  Counts
=======  ===========================================================
ROWS     one edge after the edge that accepts a row
SETS     one edge after the edge that accepts a row with ``wc_last``
CHUNKS   one edge after the edge that accepts beat 31
ILLEGAL  two edges after the edge that accepts a row, by the number
         of illegal codes in the row (0 to 64)
=======  ===========================================================

A row is written into the output queue at edge E7 of its pipeline
(section 5.2), with its saturated value. The core notes a saturated row at
that edge, so a row is counted by ROWS several edges before its
saturation is noted. Only a row that is written counts. The sums that an
empty pipeline slot leaves in the E6 registers are never noted, even if
they would saturate.

7. Counter snapshots
====================

The four counters and the two error flags (illegal code and saturated
row) live in the ``clk`` domain and are read through snapshots. The fabric side runs a four-phase request and
acknowledge handshake continuously, and each side sees the other's level
through a two-flop synchronizer.

* The core side captures all four counters and both flags at a ``clk``
  edge at which it sees the request high and its own acknowledge is low.
  No capture is made while either domain's reset is seen by the core. The
  acknowledge rises at the capturing edge.
* Each flag is cleared in the core at every capture, so each illegal code
  and each saturated row is reported by one snapshot. An illegal code
  counted at the capturing edge goes to the next snapshot, in the flag and
  in ILLEGAL. A saturated row written into the queue at the capturing edge
  goes to the next snapshot too.
* The fabric side copies the counters, sets ERROR.ILLEGAL_CODE when the
  illegal-code flag is set, sets ERROR.SATURATED when the saturation flag
  is set, and sets STATUS.SNAPSHOT_VALID, at the ``hclk`` edge at which its
  request and the synchronized acknowledge are both high. Its request
  falls at that edge.
* A core reset alone clears the counters and holds the handshake. The
  acknowledge keeps its level while the core sees the reset, and the
  fabric half of the handshake does not see the core reset. A round that the reset
  meets completes after it, so a capture made before the reset is copied.
  The flags are kept, and the first capture after the reset takes those
  noted before it.
* ``hresetn`` clears the fabric side, and the core side drops its
  acknowledge when it sees ``hresetn`` through its synchronizer. The
  core's flags are cleared only while the core sees both resets at once,
  as at power-up.

While both domains run, a read of ROWS, SETS, CHUNKS or ILLEGAL returns a
value that the core held at most 40 ``hclk`` cycles before the read's data
phase. An illegal code sets ILLEGAL_CODE at most 40 ``hclk`` cycles after
it was accepted, and a saturated row sets SATURATED at most 40 ``hclk``
cycles after it was written into the queue. A core reset can delay a
report (section 8). The bounds of 40 ``hclk`` cycles hold at the rated
clocks. At other rates they are 24 ``clk`` plus 24 ``hclk`` cycles. A
read returns the complete old or the complete new value of one register. Reads of two registers can come from different
snapshots, so software that compares counters must allow for one snapshot
of difference.

8. Resets
=========

Each reset is described below with its minimum length, which covers the
clocks, pipelines and handshakes that it clears. Both lengths of a reset
apply at once. ``rst_n`` has no minimum high time between two core
resets. The core's two error flags are cleared only while both resets
are seen in the core at once, so at power-up, and after scan shift, both
resets must be low together for at least 16 ``clk`` and 8 ``hclk``
cycles.

=============  ===========================  ==================================================
Reset          Minimum length               Effect
=============  ===========================  ==================================================
``rst_n``      16 ``clk`` and 8 ``hclk``    Both slots empty, rows in flight and queued rows
               cycles                       discarded, credits free, core counters cleared.
                                            The core's error flags are kept.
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
  ``clk`` edges still complete. From the second ``clk`` edge after the fall,
  ``wc_ready``, ``act_ready`` and ``ps_valid`` are low. At power-up, with
  ``rst_n`` low from the start and every flop unknown, they are low from
  the third ``clk`` edge.
* After ``rst_n`` rises between two ``clk`` edges, ``core_reset`` falls at
  the fourth ``clk`` edge, or at the fifth when the synchronizer resolves
  late. ``act_ready`` can be high in the cycle after that edge if
  ``CTRL.ENABLE`` is already synchronized, so beat 0 of the first chunk
  can be accepted at the fifth edge at the earliest. ``wc_ready`` rises
  only when the slot of chunk 0 is READY (section 5.1).
* The ready outputs do not wait for the partitions to leave reset. Each
  beat carries the partition reset bit outwards on the build-control bus,
  so the reset of each partition ends before the first beat reaches it,
  and no row can be accepted until a chunk is written.
* ``hresetn`` is sampled at ``hclk`` edges. From the first edge that samples
  it low, the slave drives ``hreadyout`` high and ``hresp`` low and ignores
  every transfer. A write whose data phase ends at that edge is discarded.
* A transfer whose address phase is at the first edge that samples
  ``hresetn`` high is accepted normally.
* After ``hresetn`` the counter registers read zero until the first
  snapshot completes, and SNAPSHOT_VALID then reads 1. ERROR reads zero
  from the first ``hclk`` edge that samples ``hresetn`` low.
* A core reset alone leaves ERROR as it is. Every illegal code accepted,
  and every saturated row written into the queue, before ``core_reset``
  rises sets its bit, whatever the phase of the reset against the
  snapshot round. A report that the reset delays sets its bit at most 20
  ``hclk`` cycles after ``rst_n`` rises at the rated clocks, or at most 12
  ``clk`` plus 12 ``hclk`` cycles at other rates. Reporting is free for a
  row whose E7 is the edge at which ``core_reset`` rises or the edge
  after it, and for the illegal codes of rows accepted at the first two
  ``clk`` edges after ``rst_n`` falls. A row whose E7 would come later is
  never noted, and no bit is set without an event.
* ``hresetn`` alone does not clear the core's flags. A saturated row
  written, or an illegal code accepted, before or during ``hresetn`` that
  the core has not yet captured sets its bit within 40 ``hclk`` cycles
  after ``hresetn`` rises. One whose snapshot was captured but not copied
  when ``hresetn`` was first sampled low is lost.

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
       written (Tile Specification, section 5.4). A checker bound to every
       SRAM in the project's own simulation runs asserts it.
   * - Last row of a set and beat 0 of the chunk for the same slot
     - Beat 0 is accepted one edge after the last row at the earliest,
       because ``act_ready`` is decoded from the slot state.
   * - Chunk becomes ready and the first row of its set
     - The slot becomes READY on the 48th edge after beat 31, and the row
       is accepted at the 49th edge at the earliest.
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
     - The code sets ILLEGAL_CODE, at the latest with the first snapshot
       after the reset (section 8). The ILLEGAL counter restarts from
       zero.
   * - AHB write of 1 to SATURATED in the same cycle as a new saturation
       report
     - The report wins, and the bit is set after that edge. ILLEGAL_CODE
       follows its own rule at the same edge.
   * - Write to clear SATURATED against a later report
     - A saturated row written into the queue before the clearing write
       but reported by a later snapshot sets the bit again after the write.
   * - Core reset against a saturated row not yet reported
     - A row written into the queue before ``core_reset`` rises sets
       SATURATED, at the latest with the first snapshot after the reset
       (section 8). A row whose E7 is the edge at which ``core_reset``
       rises or the next edge may or may not set it, and a row whose E7
       would come later is never noted.
   * - Core reset against a snapshot round
     - The round completes after the reset. A capture made before the
       reset is copied, and no capture is made while the core sees the
       reset.
   * - Saturated sums in an empty pipeline slot
     - Never noted. The E6 registers keep the sums of the last row that
       passed, and only a queue write takes the saturation into the flag.
   * - Refused write (revision 2) whose address phase ends on the edge
       that ends the data phase of a write of 1 to ERROR bit 2
     - The refusal wins, and RO_WRITE is set after that edge. Bits 0 and
       1 follow the write, or their own reports on that edge.
   * - Refused write followed at once by a read of ERROR
     - The read waits through the two-cycle ERROR response (``hreadyout``
       low in its first cycle), and its data phase shows RO_WRITE set.
   * - ``hresetn`` sampled low during an ERROR response
     - The response ends at that edge: a second cycle that has not begun
       reads ``hresp`` low with ``hreadyout`` high. RO_WRITE and the other
       bits read zero afterwards.
   * - Refused write held by ``hready`` low from another slave
     - It is not taken, and sets nothing, until an edge with ``hready``
       high.
   * - Snapshot copy and a register read in the same cycle
     - The order is free. The read returns the complete old or the
       complete new value.
   * - ``CTRL.ENABLE`` falls with rows in flight
     - The rows drain and are returned. A partly received chunk is kept.
       Transfers up to the third ``clk`` edge after the ``hclk`` edge that
       clears the bit, or the fourth when the synchronizer resolves late,
       may still be accepted (section 5.3).
   * - ``rst_n`` against ``wc`` and ``act`` transfers
     - Transfers at the first two ``clk`` edges after ``rst_n`` falls
       complete, and the rows and beats are then discarded. No transfer is
       accepted while ``core_reset`` is asserted. Beat 0 of the first chunk
       can be accepted at the fifth ``clk`` edge after ``rst_n`` rises at
       the earliest, and no row before chunk 0 is READY.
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
       snapshot, and STATUS.CORE_RESET reads 1 within three ``hclk`` edges
       after ``core_reset`` rises.
   * - ``rst_n`` against the snapshot handshake
     - The core side makes no capture and drops its acknowledge. The held
       data does not change, so a copy made on an acknowledge seen late is
       complete. The fabric side sees the synchronized ``core_reset`` and
       drops its request. A new round starts after the reset, and its
       counters start from zero.
   * - ``hresetn`` against ``wc``, ``act`` and ``ps`` transfers
     - The core sees the reset through a synchronizer and drops its enable,
       so the last input transfer can come at the third ``clk`` edge after
       ``hresetn`` falls, or the fourth when the synchronizer resolves late,
       even if ``hclk`` stops. The rows drain, and the ``ps`` stream is
       unaffected.
   * - ``hresetn`` against an AHB transfer
     - Transfers are ignored while it is sampled low, and a write whose data
       phase ends at the first such edge is discarded. A transfer in the
       first cycle after it is accepted.
   * - ``hresetn`` against the snapshot handshake
     - The fabric side drops its request and clears its copies and
       SNAPSHOT_VALID. The core side sees the reset through a synchronizer,
       makes no capture and drops its acknowledge. A new round starts only
       after the fabric side sees the acknowledge low. The core's error
       flags are not cleared, so a flag noted but not yet captured is
       reported by the first round after the reset, and a capture not yet
       copied is lost (section 8).
   * - ``rst_n`` and ``hresetn`` together
     - Each has the effect above. The handshake starts again after the
       later of the two ends.
