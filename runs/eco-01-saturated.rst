.. ----------------------------------------------------------------------
.. eco-01-saturated.rst    ERROR.SATURATED as an ECO on release 1.0
.. ----------------------------------------------------------------------

====================================================
Run eco-01: ERROR.SATURATED on the routed top of 1.0
====================================================

Release 1.1 adds ERROR.SATURATED (Interface Specification, sections 6.2
and 7). The change was made as an ECO on the routed top database of
release 1.0 (``build/lgt_tile/route/lgt_tile.odb``), which ``make``
rebuilds byte for byte from the frozen RTL and scripts (tile GDS
``ff8502b3``). The RTL, model and bench changes are patches in
``eco/saturated``. ``make eco-tile`` runs the stages below, and
``signoff/lgt_tile_saturated.toml`` signs the result off with the locked
limits of the tile.

1. Method
=========

The patched RTL is synthesized with the release's script. The endpoints
whose cone leaves (registers, ports, partition pins) differ between the
release and the patched netlists are the ECO's endpoints, and their
cones in the patched netlist are brought into the routed database by
name. The cone search (``scripts/eco_cones.py``) found four, as listed
below.

::

  endpoints changed 4
    hrdata[1]                                    leaves differ     11 cells    9 leaves
    u_regfile.saturated_q$_SDFFE_PP0P_/D         new                9 cells   10 leaves
    u_snapshot.held_saturated_q$_DFF_P_/D        new                1 cells    1 leaves
    u_snapshot.saturated_pending_q$_DFFE_PP_/D   new              173 cells  198 leaves
  registers added   3
  cells added       191
  port buffers      1 (ports that only the patch reads)
  cells only read by changed outputs 3
  nets estimate     445

The pending flag reads the carry of all six tile sums, so its cone copies
their adders (173 of the 195 cells) instead of tapping the release's
saturation logic, whose internal nets have no names to find. This is a
known cost of bringing in whole cones by register name. The ECO is signed
off as it stands. A later ECO would find the existing nets instead, by
structure (the adders' carry nets, traced from the sum registers of the
routed netlist) or by an equivalence match of the new cone's internal
points against the routed netlist, and connect the few new cells to them. The goals of the ECO's
configuration were set from these figures before its sign-off: 195 cells
added (191, the 3 registers and a buffer for ``hwdata[1]``, which release
1.0 left unread), 3 removed (the old read logic of ``hrdata[1]``), none
moved or resized, and at most 445 nets rerouted.

``flow/lgt_tile/eco.tcl`` then places each new cell at the mean of the
pins that it joins and legalizes the new cells with every start cell
locked (one cell moved 3.5 um). Each new register joins the clock at the
leaf net of its nearest register on the same clock (``clknet_leaf_26_clk``,
``clknet_leaf_6__09520_`` behind the snapshot's clock gate, and
``clknet_leaf_2_hclk``) and the scan chain after the nearest scan
register of that clock, so chain 37 grows from 524 to 526 flops and
chain 39 from 138 to 139. The wires of the 227 nets whose pins changed
are destroyed, and incremental global routing and detailed routing
reroute them with the new nets, with no violation left. Fill, the final
database, the GDS and the views come from the release's own stages, run
on the ECO's folder, and the tile's LEF is identical to release 1.0's.

2. Results
==========

The sign-off of the ECO (``signoff run signoff/lgt_tile_saturated.toml
--record``, output ``build/signoff/lgt_tile-saturated``) gave SIGNOFF
PASS with 30 checks, the frozen and goals checks included::

  PASS  frozen       7 of 7 items passed
  PASS  goals        8 of 8 items passed
  figures: cells_added=195 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=438
  SIGNOFF PASS lgt_tile-saturated: 30 passed; not applicable: antenna, rebuilt, faults, record

The goal on the rebuild figure (at most 96 cycles) was added to the
configuration after this run, which measured 80. The figures before and
after are given below, from the sign-off runs of
the release top (tile-05) and of the ECO (eco-01).

==================================  ==============  ==============
Figure                              tile-05 (1.0)   eco-01 (1.1)
==================================  ==============  ==============
Top cells, placed                   14,711          14,903
Registers of the top                3,824           3,827
Standard-cell area of the top       2,414.8 um2     2,436.6 um2
Wire length                         127,298 um      128,300 um
Setup slack, func, slow             +10.6 ps        +12.5 ps
Hold slack, func, fast              +7.8 ps         +7.7 ps
Hold slack, func, slow              +26.9 ps        +25.6 ps
Power, workload, typical            220.7 mW        220.9 mW
Static drop, VDD and VSS            1.61%, 1.91%    1.61%, 1.91%
Router violations                   0               0
Scan flops on the 40 chains         28,726          28,729
Rows per 1,000 cycles, latency      1000, 8         1000, 8
Rebuild, beat 0 to first row        not measured    80 cycles
Mutants, all and control            100%, 95%       100%, 95%
==================================  ==============  ==============

The worst slow-corner hold path is now new: ``hresetn`` into the reset
term of ``u_regfile.saturated_q`` (+25.6 ps). The worst setup path is a
weight-code input as in release 1.0. The project's own checks on the ECO
top (``make eco-own-checks``) passed, and each of their fault runs
failed as it should: flat timing of both levels (setup +5.3 ps, hold
+7.9 ps, every register clocked in both modes), the scan shift through
all 40 chains, the floorplan and bus-plan check, the flow gates, the
four-state reset simulation of the patched RTL and the equivalence proof
of the final netlist against the patched RTL.

3. What failed on the way
=========================

* The router's own netlist update, given the whole patched netlist in a
  trial, rebuilt the registers and changed 6,497 nets, because the
  release's registers are scan flops and the new netlist's are not. The
  ECO therefore brings in only the changed cones, by its own script.
* The first cone search took 20 minutes, because it walked through the
  partitions' views as if they were gates. Hardened blocks are now
  leaves, and the search takes 10 s with the same result.
* The first sign-off try (``--only`` the logic, layout and timing
  checks, output ``build/signoff/eco-try1``) failed parasitics on
  ``hwdata[1]`` and the new buffer's net. The buffer's name held
  brackets, which the parasitics read as a bus bit. New names are now
  plain, and the check passed.
* The release's shift hand-off constraints name the loads of
  ``scan_en`` and lack the SE pins of the three new flops, so the ECO has
  its own set (``make handoff-sdc-eco``).

4. DRC of the changed area
==========================

The sign-off's DRC deck drew 137 of the tile's 682 windows in this run,
with no judged marker. ``make drc-windows-eco`` lists the windows that
the ECO's 195 cells touch (a cell taken as 1.5 um by one row) and fails
while one of them was not drawn::

  judged: the 17 windows of the 195 cells that match ^(eco_|u_regfile\.saturated_q|u_snapshot\.(held_)?saturated)
  COVERED: all 17 windows drawn at least once

The deck weights its draw towards dense windows, so the centre slab was
drawn whole. Given the top's tap cells instead, the same script reported
15 of 35 windows not covered and failed. The rerouted nets outside those
windows were checked by the router alone (0 violations).

5. Not checked
==============

The mutant draw placed no mutant in the new logic (Verification Report,
section 8).
