.. ----------------------------------------------------------------------
.. design_review.rst    Review findings, fixes and covering tests
.. ----------------------------------------------------------------------

=========================
Pibgorn-LGT Design Review
=========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R7 and M1 to M3 were fixed in the plan before the RTL was
written. Findings S1 and S2 concern resets and were fixed in the Tile
Specification and the Interface Specification. Every finding is covered by
a testbench run, an assertion or a flow run, and the results of these are
recorded in runs/. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - West beat 9 (group 18) belongs to position 1, lane 1. One beat index
       passed unchanged through identical partitions, so every partition
       captured the same beats and beats 8 to 31 were lost.
     - serious
     - Four beat-valid bits, one for each position, shift outwards like the
       code slots, and the beat index selects the lane (Bus Plan,
       section 4).
     - workload run with the table-entry assertion on all 64 SRAMs
   * - R2
     - From reset with both sources valid, chunk 2 was admitted into slot 0
       at cycle 64 while chunk 0 was still being written, because a slot
       could take a chunk while building. Tables were overwritten and no set
       became ready.
     - serious
     - Slot states EMPTY, RECEIVING, WRITING, READY and ACTIVE. Beat 0 waits
       for an empty slot, and beats 1 to 31 are taken only while receiving
       (Tile Specification, section 5).
     - back_to_back run, table-entry and SRAM-ordering assertions
   * - R3
     - Chunk 1 arrived 32 cycles after chunk 0. Lane b captured it at b+34
       while still writing entries 32 to 40 of chunk 0 until b+43, so those
       entries used chunk 1's activations.
     - serious
     - The builder works on one chunk at a time, and beat 0 waits until the
       previous chunk has left WRITING. With fewer engines a lane has one
       capture register for each group.
     - back_to_back and short_sets runs, table-entry assertion
   * - R4
     - ``hresetn`` rises after edge H0 and the master starts a write at H1.
       A two-stage synchronizer kept the slave in reset until H2, so the
       write was dropped with an OKAY response.
     - serious
     - The register file takes ``hresetn`` directly as a synchronous reset,
       and only its copy into ``clk`` is synchronized. ``hresetn`` has the
       AHB port budget.
     - ahb and resets runs, write then read back in the first cycle after
       ``hresetn``
   * - R5
     - A broadcast activation pin fed both a lane register and a through
       path. At 430 ps arrival the through path had 0 ps. At 320 ps the
       partition passed, but the end partition failed flat timing.
     - serious
     - Activations and build control are registered at each partition's
       inner edge and forwarded from that register. Row valid and read slot
       ride in every code slot, so own-slot and through pins are separate.
     - partition sign-off with the Partition Port Budgets, flat timing
   * - R6
     - The outline was sized for 25,000 cells a partition. At 35,000 cells
       a partition at 63% needs about 93.6 um by 125 um, and eight of them
       filled the whole 780-um width.
     - serious
     - The first outline is sized from 35,000 and 30,000 cells, about
       810 um by 135 um with partitions of about 90 um by 130 um, and is set
       again from the first synthesis (Tile Specification, section 7).
     - utilization script at the first placement, outline fixed at RTL
       freeze
   * - R7
     - The SRAM view charges 1.345 pJ on each clock edge, about 8 mW an SRAM
       at 1.5 GHz, and the assumed 1.5 mW comes on top. The drop would be
       judged at about five times the assumed load.
     - serious
     - A run-time copy of the view without the clock-pin energy, with
       1.5 mW added to each instance. Figures that rest on it are marked as
       estimates.
     - sign-off power and drop at both levels (runs part-06 and tile-03),
       with the SRAM power read back from the report: 0.176 mW an SRAM
       from the view and 1.5 mW added (run part-06)
   * - M1
     - A single row. The only valid bit in the partition was at E1, so the
       gated E3 and E4 registers loaded a cycle early with wrong data.
     - minor
     - Each partition keeps its own row-valid pipeline for its read enables
       and clock gates.
     - stalls run, single rows between idle cycles
   * - M2
     - With two engines a partition takes three more cycles, so five added
       stations would give 14 cycles.
     - minor
     - The station allowance is 5, 4 and 2 cycles for 8, 4 and 2 engines
       (Tile Specification, section 10).
     - latency figure of the workload run for the value of ``ENGINES`` in
       use
   * - M3
     - The kit's behavioural SRAM model has single-port pins and ORs each
       write into the old word.
     - minor
     - The project's own model, written from the Liberty pins, with plain
       overwrite.
     - table-entry assertion on the second and later rebuilds of each slot
       in the workload and short_sets runs
   * - S1
     - Set 5 is active with 40 rows accepted, chunk 6 is ready and the
       activation source waits at chunk 7. ``rst_n`` pulses alone. The
       weight buffer replays set 5 while the activation source sends chunk
       7, and no port carries a chunk number.
     - serious
     - After a core reset both streams restart from the oldest set whose
       ``ps_last`` was not accepted, with that set's chunk, and the
       accumulator discards that set's partial rows (Interface
       Specification, section 8).
     - resets run with independent source and accumulator models
   * - S2
     - The core reset, asserted asynchronously into logic with a synchronous
       reset, reached the queue's read pointer and its count on different
       edges and presented an old row.
     - serious
     - The synchronizer's output passes through two plain ``clk`` flops
       before the core uses it, so assertion is synchronous as well. The two
       edges are included in the minimum reset length (Tile Specification,
       section 6.3).
     - resets run, a core reset a fraction of a cycle before an edge with
       rows queued and ``ps_ready`` high

2. Release 1.1: ERROR.SATURATED
===============================

The change that adds ERROR.SATURATED (Interface Specification, sections
6.2 and 7) was reviewed before the ECO from the requirements, the plan,
the changed sections and the RTL patch. The cases worked through were a
saturated row at, one edge before and one edge after the capturing edge,
a clearing write in the same cycle as a set (bit 1, bit 0, both and
neither), each reset alone in every phase of a snapshot round and both
together, a saturated sum left in the E6 registers of an empty pipeline
slot, a row discarded by a core reset before E7, and the bound from the
queue write to the bit being set (at most 18 ``hclk`` cycles with every
synchronizer resolving late, against the specified 40). The RTL followed
the rules of ILLEGAL_CODE in each of them. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The patch came with no test of the new bit. The bench run named in
       the ECO's design file did not exist, and no existing run read
       ERROR bit 1 or produced a saturated row with ERROR read.
     - serious
     - A run of its own for the bit, written from the specification, as
       a patch of the bench (Verification Report, section 8).
     - saturated run, on the patched RTL and both ECO netlists
   * - E2
     - A saturated row written at C-1, with the capture C on an ``hclk``
       edge and ``rst_n`` asserted at C. The acknowledge was high for one
       ``clk`` cycle between two ``hclk`` edges, no copy followed, and the
       next capture overwrote the held bit. The specification said that a
       capture already made is still reported.
     - moderate
     - The reset rules now say that a flag noted or captured but not yet
       copied when ``core_reset`` rises can be lost, and that a row written
       more than 40 ``hclk`` cycles before ``rst_n`` falls has set its bit
       (Interface Specification, section 8).
     - saturated run, core reset in mid-snapshot, read of ERROR in the
       first cycle after the reset
   * - E3
     - ``hresetn`` alone, with a saturated row noted in the core but not
       captured: the bit was set after the reset ended, with no saturated
       row written since. The specification did not say whether the core's
       flags survive ``hresetn``.
     - moderate
     - ``hresetn`` does not clear the core's flags. A noted flag is reported
       by the first round after the reset, and a capture not yet copied is
       lost (Interface Specification, sections 8 and 9).
     - saturated run, ``hresetn`` alone with the bit set and a read in the
       first cycle after it. A flag noted but not captured when ``hresetn``
       rises has no run of its own (Verification Report, section 8).
   * - E4
     - The Tile Specification still gave the snapshot crossing as 129 bits
       with one flag, and section 9 used "one snapshot round" without a
       figure.
     - minor
     - 130 bits with both flags, and the loss window given as 40 ``hclk``
       cycles.
     - the sign-off crossings check of the ECO (qualified crossing of the
       held saturation flag)

3. Release 1.2: the 1.6 GHz grade
=================================

The grade (Tile Specification, section 13) was reviewed from the
requirements, the plan, the changed sections of the Partition Port
Budgets and the constraints, with the reports of the grade's first full
layouts. The budgets were recomputed at 625 ps, and the cases worked
through were the worst weight-code input path of release 1.1, the code
and sum paths to the end partition segment by segment, the drop at the
grade's power, hold at the fast corner with more SLVT cells and the new
least input delay, scan shift and the fabric clock with its crossings.
Findings G1 to G4 concern the grade's first plan, before its layouts;
G5 to G16 came from the review, and G17 from the grade's first top
sign-off. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first plan aimed its closure means at the long bus paths, which
       keep 24 ps or more at 625 ps, while a builder lane (-31 ps), the
       weight-code input (-29 ps, -34 ps flat) and the registers inside
       the partitions timed flat (-36 ps) fail.
     - serious
     - Section 13.2 gives a means for each failing class and none for the
       buses.
     - runs grade-01 and grade-02 (every class above 0 ps in the flow),
       flat timing of the final layouts (run grade-04)
   * - G2
     - A bus station, or a builder lane split that moves one of its 41
       step edges, moves an internal edge that the bench's bound checkers
       fix (SRAM read, lane steps, clock gates, reset quiet edges), so the
       clean design would fail them.
     - serious
     - No station and no lane split. The RTL is unchanged, and section
       13.2 keeps every bound edge as a condition of any later change.
     - the grade's sign-off bench and its extra bench with the bound
       checkers (run grade-04)
   * - G3
     - A feedthrough station costs three cycles a direction through the
       identical partitions, and stations both ways exceed the latency
       limit of 13 cycles.
     - serious
     - No station is planned unless a bus path fails at 625 ps, which none
       did.
     - ``bench_latency_cycles`` of 8 in the grade's sign-off (run grade-04)
   * - G4
     - Port delays scaled with the period (about 220 and 248 ps) would
       have relaxed the stated 235 and 265 ps and left the chip's side of
       the path over its period.
     - serious
     - The tile's port budgets keep their values in ps in every grade, and
       only the period and the partition budgets change with the grade
       (``constraints/grades.sdc``).
     - the grade's sign-off against the locked port limits (run grade-04),
       the hand-off read-back
   * - G5
     - The plan gave no grid or power change, while the drop at the grade's
       power is 0.994% in the partition (0.006 points under its share) and
       an estimated 2.04% at the top.
     - serious
     - Section 13.6: a VSS strap on M8 in each gap at the top (2.044% to
       1.837%). Wider M5 stripes in the partition (0.634%) broke the
       deck's rule M4.W.3 and were dropped, so the partition stays at
       0.994%, listed open.
     - run grade-03 and the ``ir`` check of the grade's sign-off (run
       grade-04)
   * - G17
     - The partition with 0.216 um M5 stripes passed its own sign-off, whose
       DRC draw held no window over the stacks on them, and the tile's
       draw then found 4,821 markers of rule M4.W.3 in the partitions.
     - serious
     - The wider stripes were dropped. A grid change of a partition is
       judged by the tile's sign-off as well before it is kept.
     - the ``drc`` check of the tile's sign-off (runs grade-03, grade-04)
   * - G6
     - The least input delay was set in the functional mode only. In shift
       the data inputs kept 0 ps, which the layout never repairs against,
       and shift hold at the fast corner read 3.4 ps
       (``act_in[73]`` to ``act_q[73]``).
     - moderate
     - The data inputs take the grade's least input delay in shift too,
       since the same registers drive them.
     - sign-off hold in shift at the fast corner (run grade-04)
   * - G7
     - The 15 ps least input delay was justified by 16 ps of skew, but the
       partitions' registers are clocked 14 to 24 ps after the top's at the
       fast corner, so a launch from the top can reach a partition pin
       about 8 ps after its reference.
     - moderate
     - The least input delay is stated as a repair setting, not a hold
       budget. Hold across the partitions' pins is judged flat at the fast
       corner with the real arrivals.
     - flat timing, hold of the classes top to partition and partition to
       partition at the fast corner (run grade-04)
   * - G8
     - The plan gave the flow's hold margin as 12 ps at both levels. The
       top's is 10 ps.
     - minor
     - Section 13.4 corrected.
     - none needed
   * - G9
     - The weight-code input path passes by 14.3 ps flat, but 116 ps of the
       path are hold pads, which the tile port's least input delay of 0 ps
       (the chip's locked budget) and the gated clock of ``codes_q`` call
       for. The SLVT and sizing of the plan were not what closed it.
     - moderate
     - Kept, and listed as the first path to watch. The reserve of section
       13.2 (the compare moved behind ``codes_q``) also shortens the pads'
       share.
     - flat timing and the grade's top sign-off (run grade-04)
   * - G10
     - Flat timing and the hand-off constraints of run grade-02 were taken
       on a top layout older than its final one.
     - moderate
     - Both rerun on the final layouts.
     - ``make GRADE=1g6 flat-timing`` and the hand-off read-back (run
       grade-04, release 1.2)
   * - G11
     - Along the code bus to the end partition the top's launch took
       149 ps against 100 ps, and the crossings 67 to 75 ps against 110
       ps, so only the total of the path budget holds.
     - minor
     - The Bus Plan keeps the segments of section 8 as planning figures.
       Flat timing judges the whole path.
     - flat timing, class top to partition (run grade-04)
   * - G12
     - ``hresetn`` to the fabric reset synchronizer keeps 31.6 ps under the
       500 ps budget, against about 73 ps at 1.5 GHz, because the crossing
       bounds follow the ``clk`` period.
     - minor
     - None needed: the bound is one period of the capturing clock.
     - sign-off slack (run grade-04)
   * - G13
     - The Interface Specification, the Integration Notes and the Bus Plan
       still gave only the 1.5 GHz grade's clock, bounds, power and drop.
     - minor
     - Each gives the grade's figures beside the 1.5 GHz ones.
     - none needed
   * - G14
     - Wrong or missing references: the grade's section number in the
       constraints, a figure cited to the Verification Report instead of
       its run, runs missing from the run table, drop figures without a
       run.
     - minor
     - Corrected.
     - none needed
   * - G15
     - The SRAM power of 1.6 mW an instance is the 1.5 mW of the
       requirements scaled with the clock, which the plan did not say.
     - minor
     - Section 13.1 gives the reason.
     - the ``power`` and ``ir`` checks on the grade's limits (run grade-04)
   * - G16
     - The 55 ps margin of the end-partition path covers about 29 ps of
       clock variation on the unshared tree and 9 to 21 ps of offset
       between the levels, so it is thin in principle.
     - minor
     - None. The measured crossings are faster than their budgets.
     - flat timing (run grade-04)
