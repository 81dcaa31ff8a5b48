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
     - From releases 1.5 and 1.1.1 a core reset holds the snapshot
       handshake and keeps the core's flags, so a capture made before it is
       copied and a flag noted before it is taken by the next capture
       (Interface Specification, sections 7 and 8).
     - core_reset_reports run, and the saturated run's core resets after
       a saturated row, which now require the bit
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

4. Release 1.3: spares and the first metal revision
===================================================

The spare cells of the 1.6 GHz base and metal revision 2 (Tile
Specification, section 14, and the Interface Specification, section 6)
were reviewed from the requirements, the plan, the changed sections, the
RTL and bench patches of ``eco/ro_write``, the flow scripts of the spares
and the first layouts with spares. The cases worked through were a
refused write to ROWS followed at once by a read of ERROR, a write to
ERROR whose data phase meets the address phase of a refused write,
``hresetn`` during the ERROR response, ``hready`` held low by another
slave across a refused write, scan shift through chains that hold spare
flops, and the wire lengths and ``hclk`` slack of the mapped cone from
the AHB-Lite pins through the spares. Findings S1 to S5 (of this section,
not those of section 1) concern the plan's first draft; R1 to R19 came
from the review. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tied-off spare flops off the chains fail the floorplan check and
       flat timing and stop the stitcher, and a revision that hand-joins
       one to an ``hclk`` leaf changes a frozen tree and a port register's
       arrival.
     - major
     - Spare flops are clocked by the tree from their region's clock and
       stitched into that clock's chains (section 14.3). The revision
       moves only the flop's ``D``.
     - floorplan check (scan chains and chain clocks), flat timing and scan
       shift on the base (run base-04); ``frozen`` clock tree of the
       revision (run metal-01)
   * - S2
     - A home-made compare of the layers under the first metal passes a
       Vt swap or another filler flavour, and copies a sign-off check.
     - major
     - The revision's configuration keeps ``base_layers`` in ``[frozen]``.
     - fault ``other_vt`` of the revision's configuration (run metal-01)
   * - S3
     - 2% of the partition's cells as spares takes it over the floorplan
       check's 75% placed.
     - major
     - Eight sets (1.0%), and the chains regrouped by clock leaf, which
       cut the shift hold pads (section 14.4).
     - floorplan check, utilization (run base-04)
   * - S4
     - Sign-off draws a sample of DRC windows (137 of the tile's 682), so a
       metal revision's rerouted wires and a partition grid change go
       undrawn.
     - major
     - Seeds are drawn until every window of the partition and every
       window that a rerouted net crosses has been drawn.
     - ``make drc-seeds-part-1g6 drc-seeds-tile-1g6
       drc-part-in-tile-1g6`` (runs base-03 and base-05: every
       partition window drawn), ``make GRADE=1g6 drc-windows-metal``
       (run metal-01)
   * - S5
     - ``hwdata[2]`` is unread and unbuffered in the base, and a metal
       revision can add no buffer.
     - major
     - A spare buffer stands beside the AHB-Lite pins, one at
       ``hwdata[2]``, and takes it in the revision.
     - ``structure`` with ``hwdata[2]`` off the unread inputs, ``equiv``
       (run metal-01)
   * - R1
     - The router moves neighbouring wires while it routes the changed
       nets, so the revision rerouted 43 nets against 37 listed, with
       ``dont_touch`` on the others as well.
     - major
     - The changed nets are routed alone, in a session on a copy whose
       other wiring is fixed, and their wiring is written into the edited
       database (section 14.6).
     - ``frozen`` and the goal ``nets_rerouted`` (run metal-01)
   * - R2
     - The partition with spares missed setup (-1.0 ps in the flow, -10.8
       ps at sign-off), and the own checks had not run on the spare
       layouts.
     - major
     - Setup repaired to 8 ps at global route, and hold pads trimmed or
       made smaller after routing where the hold keeps the margin. All own
       checks rerun on the base.
     - sign-off and own checks of both levels (run base-04)
   * - R3
     - Ordering the leaves of a chain by the mean position of their flops
       doubled the chains (2,241 to 2,954 um, hops up to 93 um).
     - moderate
     - Leaves are toured nearest first from the chain's head, the last
       flop's leaf kept for the end.
     - the stage's chain report and the floorplan check (run base-01)
   * - R4
     - Section 14.4 cited a run that was not recorded, and the plan, the
       flow's table and the floorplan check gave different utilizations.
     - minor
     - Runs recorded. The floorplan check's figure (cells, taps and macros
       over the core) is the one cited.
     - none needed
   * - R5
     - The plan listed the spares in sign-off's structure allowances, which
       name no finding on them.
     - minor
     - Sign-off refuses an allowance that matches nothing, so none is
       listed (section 14.3).
     - ``structure`` (runs base-01 and base-04)
   * - R6
     - Hold on the new AHB-Lite paths (``hwdata[2]`` and ``hresetn`` to
       RO_WRITE) may fall under the flow's margin, and a metal revision
       can add no hold buffer.
     - moderate
     - The stage reports hold through the spares before sign-off. The
       reset term keeps 9.7 ps in the flow; a spare buffer or inverter
       pair of the ``hclk`` sets is the reserve.
     - ``slack`` of the revision and flat timing (run metal-01)
   * - R7
     - The plan gave no timing estimate of the mapped cone.
     - minor
     - The stage reports setup and hold through the used spares.
     - run metal-01
   * - R8
     - The tapped mapped write must be low while ``hresetn`` is, or a
       refused write in reset would start an ERROR response.
     - moderate
     - The tap is ``write_q``'s input, and the tap script checks on its
       simulation words that it is low whenever ``hresetn`` is.
     - ``equiv`` and the fault ``no_refusal`` (run metal-01)
   * - R9
     - RO_WRITE lives in a spare flop with another name and only ``QN``.
     - moderate
     - None needed: both proofs pair registers by function.
     - ``equiv`` and ``rtl`` of the revision, ``make GRADE=1g6
       equiv-metal`` (run metal-01)
   * - R10
     - The figure script's share had no stated denominator, and its
       hook-up rule would fail a revision's used spares.
     - moderate
     - Cells are counted as the flow's tables count them (fill, taps and
       macros aside). The revision mode lists used and free spares and
       checks each spare's place against the base.
     - ``make GRADE=1g6 spares spares-fault spares-metal``
   * - R11
     - The new base changes every partition window and the slab, which
       earlier draws no longer cover.
     - moderate
     - Windows drawn again on the base (S4).
     - runs base-03, base-05 and metal-01
   * - R12
     - Fill and antenna repair must not add or move a cell in the
       revision.
     - minor
     - The revision starts from the filled base, whose fill finds no gap,
       and the kit has no antenna rules.
     - ``frozen`` base layers (run metal-01)
   * - R13
     - Spare flops are dont_touch only from the tree on, so placement's
       repair could size them.
     - minor
     - None needed: none was sized, which the figure script's cell check
       confirms on every build.
     - ``make GRADE=1g6 spares``
   * - R14
     - Flops of the ``hclk`` sets sit on two leaves, and the gates of the
       two sets may not suffice.
     - minor
     - The stage takes the nearest free flop on ``hclk`` (a flop of set
       t13, on the register file's leaf) and the nearest gates of any set.
     - run metal-01
   * - R15
     - The Interface Specification, section 9, lacked the cases of
       RO_WRITE that meet another request.
     - minor
     - Rows added.
     - bench ``+test=ro_write``
   * - R16
     - The Design Review and the Verification Report had no section for
       the revision.
     - minor
     - This section, and section 10 of the Verification Report.
     - none needed
   * - R17
     - The 1.6 GHz configurations now sign off the base, so release 1.2
       no longer rebuilds from the tree.
     - minor
     - The README says how to rebuild it from its own commit.
     - none needed
   * - R18
     - The plan did not say where the faults of the revision are planted.
     - minor
     - In the revision's final DEF, so that they test the layout.
     - the revision's ``faults`` (run metal-01)
   * - R19
     - Wording: the row counts of section 14.2, the pin buffers' kind
       name, "first metal revision" against "metal revision 2", the
       cluster width.
     - minor
     - Corrected.
     - none needed

5. Release 1.4: power recovery of the tape-out base
===================================================

The power recovery of the 1.6 GHz base (Tile Specification, section 15)
was reviewed from the requirements, the plan, the changed sections of
the Bus Plan and the flow, the breakdown of run lp-01 and the first
low-power layouts. Findings P1 to P5 concern the plan's first draft; the
Q findings came from the review of the changed sections. The findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The draft called 15.0 mW of a partition logic, but the SRAM view
       keeps 0.129 mW of leakage an instance and the power of its pins
       and read data, about 1.6 mW a partition. Its rounded bounds
       (26.3 and 222.0 mW) also passed a cut of 9.8%.
     - serious
     - The target is 10% of the power beyond the assumed SRAM figure,
       from the unrounded base-04 figures, rounded down: 26.26 and
       221.7 mW. The SRAM view's power is reported apart.
     - sign-off of both levels of the new base with the power goals;
       the breakdowns of runs lp-01 and lp-04
   * - P2
     - The flow reported power only on the finished layout and at the
       timer's default activity, while the workload's codes and sums
       change every row, so ideas could not be judged at placement or
       global route on the workload's terms. The draft correlated only
       the router's extraction.
     - serious
     - The flow's power at placement and global route runs on the
       workload, played from the ports' VCD on each stage's netlist and
       from the testbench run on it, calibrated against base-04, with
       the wire estimates correlated layer by layer.
     - run lp-02, before and after
   * - P3
     - An enable mux on a register whose input is steady saves nothing,
       since its clock still toggles. A new partition gate, or a gate on
       ``hclk`` at the top, fails the locked gate checker.
     - serious
     - New gates only at the top on ``clk``; the gate of ``act_q`` and
       ``bld_q`` is listed open with its estimate.
     - the locked bench on the new base; section 15.6 of the
       specification
   * - P4
     - Every through bit had exactly two BUFx8 port buffers, which the
       floorplan check enforced, so the bus lever could not move. The
       tile counts ``u_part_w0``'s three through slots in all eight
       partitions, so a bus saving counts about twice at the tile.
     - serious
     - The port buffers' cells change with the Bus Plan, its check and
       the partition's input drivers; the release note gives the tile
       figure with the through slots counted by instance.
     - floorplan and bus-plan checks and flat timing of the new base;
       the release note of 1.4
   * - P5
     - The lane path reads +16.9 ps in the partition's sign-off and
       +11.7 ps flat (base-04), so a path recovered to +5 ps in the
       partition fails flat. Setup and hold repair ran back to back, so
       the flow had no place for recovery between them.
     - serious
     - Recovery by setup repair that spends only the slack beyond the
       global route's 8-ps target on power, priced on the workload;
       every run judged by flat timing at both corners.
     - flat timing of the new base in both modes; run lp-03
   * - Q1
     - The tile's power goal was read as untested: the tile's power
       runs of run lp-01, made with ``--only power``, found no whole
       partition run beside them and reported the top's own
       12.865 mW.
     - minor
     - No fault: a whole tile run counts each partition at its own
       whole run's figure (234.98 mW in base-04), and the levels check
       needs that run. Run lp-01 says which figure is which.
     - sign-off of ``lgt_tile_1g6_lp`` after ``lgt_part_1g6_lp``
   * - Q2
     - With the top unchanged (12.865 mW), the tile bound of 221.7 mW
       needs every partition at 26.104 mW or less, a cut of 11.1%, and
       the levers first taken were estimated at 1.05 to 1.60 mW.
     - serious
     - The partition's working target is 26.10 mW. The port buffers and
       the clock tree move to LVT, whose internal energy is about a
       fifth under SLVT's, and the through inputs to BUFx4f (Q4).
     - run lp-03; sign-off of both levels with the power goals
   * - Q3
     - Only 49 of the 83 BUFx12f were leaves (0.405 mW); the others are
       the root, the memories' buffers and 25 roots of gated branches,
       so the tree lever was over-estimated.
     - minor
     - The estimate corrected; the gated branches' roots take the root
       buffer, which the low-power base makes LVT.
     - run lp-03 (clock power by run)
   * - Q4
     - BUFx8 was kept on the through inputs for a wire of about 50 um,
       but at their 7 to 15 fF a BUFx4f is within 2 ps of a BUFx8 at
       the slow corner, and flat timing of the base with every port
       buffer BUFx4f keeps the end sum path at +220.5 ps and the code
       path to w3 at +125.1 ps.
     - minor
     - BUFx4f on the through inputs as well.
     - run lp-03; flat timing of the new base at both corners
   * - Q5
     - At w0 and e0 the code and activation inputs are driven by the
       top's cells (INVx1 in RVT, up to 11.2 fF), not by a partition's
       output buffer, which the partition's driver models.
     - minor
     - Stated in the grade's constraints; flat timing times the real
       driver (top to partitions +82.9 ps setup, +45 ps hold in base).
     - flat timing, top-to-partition class
   * - Q6
     - The Bus Plan, sections 6 and 9, still named BUFx8 and "exactly
       two BUFx8 repeaters", and the check's new cell comparison had no
       fault case.
     - minor
     - The Bus Plan gives the cells by grade; the check's fault run
       puts a BUFx8 on one through output of the low-power partition.
     - ``make GRADE=1g6_lp check-floorplan-part-fault``
   * - Q7
     - Runs lp-01 and lp-03 were cited but not recorded, and the 0.4%
       at global route was not in run lp-02.
     - minor
     - Recorded; lp-02 gives both methods with the read data's rate.
     - runs lp-01, lp-02, lp-03
   * - Q8
     - The top's units in section 15.2 summed to 12.842 mW against
       12.865 mW.
     - minor
     - The resets, synchronizers and ties (0.023 mW) added.
     - ``make power-breakdown-tile``
   * - Q9
     - Section 15.3 gave the wrong reason for the 8-ps setup target at
       global route; flat timing reads the flow's parasitics.
     - minor
     - Restated: the target allows for the port references that
       sign-off puts 7 ps later on the weight-code inputs (run base-01).
     - none needed
   * - Q10
     - The hand-off set of any grade was labelled release 1.3.
     - minor
     - The release is set by grade.
     - hand-off read-back of release 1.4
