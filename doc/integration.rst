.. ----------------------------------------------------------------------
.. integration.rst    Tile views, pins, clocks and power for the chip
.. ----------------------------------------------------------------------

================================
Pibgorn-LGT Integration Notes
================================

1. Design
=========

``lgt_tile`` is a hardened block of 617.22 um by 102.87 um that the chip
places 64 times in its compute columns, between the weight buffer to the
south and the accumulator block to the north. It holds eight hardened
partitions ``lgt_part`` of 68.04 um by 97.2 um, which are part of the tile
and are never placed alone. The tile routes signals on M1 to M7 and
carries power on M7 to M9, so the chip routes no wire over it. The chip
meets the tile at its M9 supply straps and at its signal pins on the
north and south edges.

Release 1.1.1 is the routed tile of release 1.0 with two functional
changes, made as one ECO. ERROR.SATURATED (ERROR bit 1, write 1 to clear)
reports a row whose sums were saturated, and a core reset alone keeps
the error reports of the rows delivered before it (Interface
Specification, section 8). The ECO added 207 cells and removed 8 in the
top level, with every other cell in its place, and left the partitions,
the pins and the outline as they were, so the tile's LEF is identical to
release 1.0's and the chip's floorplan stands. Its timing views,
netlist, parasitics and constraints are new. It supersedes release 1.1,
which lacked the second change.

Release 1.3 is the 1.6 GHz grade laid out again as the tape-out base,
with spare cells at both levels, and metal revision 2 of its tile: a
change of the register file made on the routed, filled base with spare
cells and wires alone (section 12). Its hand-off set holds the base's
partition and the revision's tile. The tile's LEF, outline and pins are
those of releases 1.0 to 1.2.

Release 1.5 is that base laid out again for power (Tile Specification,
section 15), with the error reports kept over a core reset and revision
2 made again on it. It supersedes releases 1.3 and 1.4. Its partition is
release 1.4's, byte for byte, and its top was laid out again for the
change. The partition's port buffers are LVT BUFx4f (Bus Plan, section
6), and the tile's LEF, outline and pins are those of release 1.3. Its
set holds the low-power partition and the revision's tile.

The function, ports and registers are given in the Interface
Specification. This document gives what the chip needs to place, route,
time, power and test the tile. Each figure names the run or the build
step that made it. Figures that change with the layout are taken from the
files of the hand-off set where possible, and FIGURES.txt of the set
holds where a figure copied here differs from it.

2. Hand-off set
===============

``make handoff`` builds both levels where they are out of date and writes
the set to ``build/handoff``, one folder a level and the documents beside
them. ``make grade-handoff`` writes the set of the 1.6 GHz grade (Tile
Specification, section 13) to ``build/grade-1g6/handoff`` in the same
form, and ``make GRADE=1g6_lp handoff`` that of release 1.5 to
``build/grade-1g6_lp/handoff``. The grade's tile has the outline and
every pin of the release 1.1.1 tile, each on the same layer and in the
same place, so the chip floorplan takes either set. It writes the constraints of section 4 from the final layout and
collects the figures of the sign-off reports of both levels into
FIGURES.txt. It stops when either sign-off report is missing. The chip
needs only the tile's folder. The partition's folder is for flat timing
and for checks that look inside the tile. The files are listed below,
with ``<level>`` for ``lgt_tile`` or ``lgt_part``.

=====================================  ================================================
File                                   Contents
=====================================  ================================================
``<level>.gds``                        Layout, the tile's with the partitions' merged
``<level>.lef``                        Abstract: outline, pins, obstructions
``<level>_slow.lib``                   Timing view, SS 0.63 V 100 C
``<level>_typical.lib``                Timing view, TT 0.70 V, for power
``<level>_fast.lib``                   Timing view, FF 0.77 V
``<level>.v``                          Final netlist, the tile's with partitions as cells
``<level>.def``                        Final placement and routing
``<level>.spef``                       Parasitics of the final layout, the sign-off
                                       command's extraction (one set for every corner)
``<level>_<mode>_<corner>.sdc``        Constraints of mode ``func`` or ``shift`` at one
                                       corner, port references as numbers
``doc/``                               Partition Port Budgets, Bus Plan, Integration Notes
``FIGURES.txt``                        Sign-off figures of both levels, each with its run,
                                       estimates marked
``SHA256SUMS``                         Checksum of every file of the set
=====================================  ================================================

Each timing view is written in a session that holds its corner alone,
from constraints without driving cells on the ports. A view written with
several corners loaded takes the slow clock-to-output at the fast corner,
which would hide hold misses at the chip level. Each view of the tile
models the partitions by their own views of the same corner.

``make handoff-check`` reads the set back in a fresh timer session for
each level, mode and corner (Liberty, LEF, netlist, parasitics and the
constraints of the set, nothing else) and compares the worst setup and
hold slacks, between registers and at the outputs, with the sign-off
reports, within 2 ps in both modes. It also counts the register clock
pins that no rising clock edge reaches, which must be none.
``make handoff-check-fault`` moves every read-back slack by 15 ps and must
see every slack of both levels and both modes reported as differing.

The ``shift`` files hold ``scan_en`` at 1 on each load of its buffer
tree instead of on its port, and disable the setup and hold checks of
the clock gates' test pins (SE) by name, which the constant would also
disable. The open timer (OpenSTA 3.1.0, in ``sta`` and OpenROAD) needs
this form. With SE held at 1 it disables the one unconditional CLK to
GCLK arc of the kit's clock gate, the only arc with a rising edge,
because the condition of a falling-only arc (ENA + !ENA SE) is then
true. With the port held, as in the committed constraints, 2,828 of the
partition's 3,115 flops and 3,447 of the tile's 3,824 have no clock in
that timer. The sign-off command times them. With the set's form every
flop is timed, and ``check_setup -unconstrained_endpoints`` reports no
endpoint (run handoff-02). ``make handoff-timer-case`` times one clock
gate of the kit driving one scan flop with both forms, and fails while
the open timer leaves the flop untimed with the port held.

3. Pins
=======

All signal pins lie within the middle third of their edge (205.7 um to
411.5 um from the west edge), on M5 and M7. The weight-code stream is on
the south edge, facing the weight buffer, and every other signal is on
the north edge. Each input has a BUFx2 driver and each output a 5 fF load
in the port budgets of section 4. Each signal pin connects to one buffer
of its own next to the pin. The supplies are connected at the M9 straps
only. The supply shapes on the west and east edges are the ends of the
tile's own wires and take no connection.

.. include:: pin_table.rst

4. Clocks and port timing
=========================

4.1 Clocks
----------

``clk`` runs at 1.5 GHz (666.7 ps), or at 1.6 GHz (625 ps) in the 1.6
GHz grade, and ``hclk`` at 1.0 GHz (1,000 ps).
They are asynchronous to each other, and the tile makes every crossing
between them inside (Tile Specification, section 6.5). In scan shift
both run at 200 MHz. Both clock pins are on the north edge (section 3).
The tile balances its own trees, and the chip brings each clock to its
pin. The
timing views give the shortest and the longest insertion delay of each
clock at their corner as ``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pin.

4.2 Port reference
------------------

The port budgets of the Interface Specification, section 2, count from
the arrival of the port's clock at the tile's registers. The hand-off
constraints take as that arrival the register clock pin nearest the mean
arrival, measured on the final layout with the derates of the
constraints, and write its late and early arrival in a comment line of
the form below::

   # clk: reference <register>/CLK, late <arrival> ps, early <arrival> ps

The references of the layout built for the set are given below (build
step ``make handoff-sdc``). A rebuilt layout moves them, and the comment
lines of the set's constraints then hold.

=======  ====================  ====================  ======================
Corner   ``clk``, tile (ps)    ``hclk``, tile (ps)   ``clk``, partition (ps)
         late / early          late / early          late / early
=======  ====================  ====================  ======================
Slow     350.3 / 302.3         59.7 / 49.5           184.2 / 155.3
Typical  264.9 / 231.1         44.5 / 37.3           137.4 / 116.7
Fast     219.3 / 191.9         36.7 / 31.1           113.3 / 96.9
=======  ====================  ====================  ======================

The sign-off command reports its own mean arrival in its report
(``clock_arrival_clk_<mode>_<corner>_ns``, and ``clock_latency_ns`` at the
slow corner), from its own extraction and without taking the nearest
register. Run part-07 gives 168.0 ps, 126.0 ps and 104.6 ps for the
partition at the slow, typical and fast corners, and run tile-05 gives
325.8 ps, 247.9 ps and 205.8 ps for ``clk`` at the tile. The numbers
of the constraints are the ones that the port budgets count from.

4.3 Timing the tile at the chip
-------------------------------

The chip times its paths to the tile with the tile's timing view of each
corner, which holds the setup, hold and clock-to-output arcs of every
port against its clock pin. The hand-off constraints state the budgets
that the tile was closed against, and serve to check the chip's port
paths against them and to time the tile's inside from its netlist and
parasitics. There is one file a level, mode and corner
(``lgt_tile_func_slow.sdc`` and so on). Each file must be read in a
session that holds that corner's views alone, because its port
references are numbers measured at that corner. The files are plain SDC
and need no helper of the sign-off command.

In the files an input or output delay counts from the clock edge at the
tile's clock pin. The late arrival of the reference is added to every
``-max`` input delay and taken from every ``-max`` output delay, and the
early arrival likewise for ``-min``. The ``-max`` input delay of the
weight-code inputs, for example, is the 235-ps budget plus the late
``clk`` reference of its corner. The chip meets a budget when its data
arrives at an input between the ``-min`` and the ``-max`` input delay
after the clock edge at the tile's pin, and when it takes an output under
the matching output delays.

``rst_n`` has no port budget. It reaches only the asynchronous clears of
the reset synchronizer, so its path inside the tile is bounded by one
period of its mode (666.7 ps in ``func``, 625 ps in the 1.6 GHz grade) and
has no hold requirement.
``scan_in`` and ``scan_out`` are bounded the same way in ``func``, where
they are static.

5. Power
========

5.1 Supply pins
---------------

The tile has one supply, VDD at 0.63 V (slow) to 0.77 V (fast), and VSS.
Its supply pins are 57 VSS and 56 VDD straps on M9, 2 um wide and the
full height of the tile, in pairs every 10.8 um. The VSS straps are
centred at 8.0 um + n · 10.8 um from the west edge, and each VDD strap
4.0 um east of its VSS strap (section 3). M8 crosses them in pairs every
10.8 um, M7 carries the supply down onto the partitions' M6 pins, and the
partitions have M5 and M6 straps of their own.

5.2 Assumed bumps
-----------------

The static drop is judged at assumed bump positions, because the chip's
bump map is not known to the tile. The assumption is 29 columns of bumps
21.6 um apart, placed about the die's centre, with VDD and VSS in turn
and VDD in both end columns, and two rows at 25.7 um and 75.2 um from
the south edge. Each supply therefore has a bump every 43.2 um along a
row, 15 columns of VDD and 14 of VSS, 58 bumps in all. Each bump sits on
the M9 strap of its supply nearest its column and is modelled as three
feed points along the strap, 6 um apart, under a pad of about 16 um. The
columns are given below.

======  =================================================
Supply  Bump columns (um from the west edge)
======  =================================================
VDD     12.0, 44.4, 87.6 and on every 43.2 um to 606.0
VSS     29.6, 72.8 and on every 43.2 um to 591.2
======  =================================================

The feed points are written by ``scripts/bump_points.py`` from the top's
layout settings, for the flow's drop estimate and for the tile's sign-off
configuration. A chip whose bumps lie elsewhere, or further apart, must
judge the drop again with its own bump map.

5.3 Current
-----------

The tile draws its current from VDD and returns it on VSS, so both rails
carry the same current. It is the workload power at the typical corner
divided by 0.70 V, because the drop analysis reports currents only for
each segment of the grid. The figures below are those of runs tile-05
and part-07. For the layout of a hand-off set, the power lines of its
FIGURES.txt give the current in the same way.

=============================  ==========  ============  =========
Load                           Power (mW)  Current (mA)  Run
=============================  ==========  ============  =========
Tile                           220.7       315           tile-05
One partition                  26.1        37.3          part-07
Top's own cells                11.8        17            tile-05
=============================  ==========  ============  =========

At the assumed bumps this is about 10.5 mA for each of the 30 VDD bumps
and 11.2 mA for each of the 28 VSS bumps on average.

5.4 Drop between the levels
---------------------------

The static drop limit of 3% a rail is split into 1% inside a partition
and 2% in the tile above it (Tile Specification, section 9). The
partition's drop is judged alone, from its M6 supply pins to its cells.
The tile's drop is judged from the assumed bumps, with each partition
loading the grid with the power of its own run. The figures are given
below.

==========================  =====  ======  ======  =========
Level                       Limit  VDD     VSS     Run
==========================  =====  ======  ======  =========
Partition, own pins         1%     0.94%   0.80%   part-07
Tile, at the assumed bumps  2%     1.61%   1.91%   tile-05
==========================  =====  ======  ======  =========

The drops of the two levels add, so a cell in a partition sees at most
the sum of the two worst figures, 2.55% on VDD and 2.71% on VSS, against
the 3% of a rail. The drop peaks in the partition at the east end, where
each supply's outermost bump column stands 11 um (VDD) and 26 um (VSS)
inside the die edge (run tile-05).

5.5 The 1.6 GHz grade
---------------------

The 1.6 GHz grade draws more current and keeps the power pins of release
1.1. Its top adds a VSS strap on M8 between each pair, which ends 1 um
inside the die edges and so is not part of the pins (Tile Specification,
section 13.6). Its figures are given below (run grade-04).

==========================  =====  ============  ============  ===============
Item                        Limit  1.5 GHz       1.6 GHz       Release 1.5 (2)
==========================  =====  ============  ============  ===============
Tile power (mW)             -      220.7         235.6         221.1
Tile current (mA)           -      315           337           316
One partition (mW)          -      26.1          27.9          26.02
Partition drop, worst rail  1%     0.94%         0.614% (1)    0.593%
Tile drop, worst rail       2%     1.91%         1.839%        1.716%
==========================  =====  ============  ============  ===============

The drops of the two levels add to at most 2.45% in the grade, against
the 3% of a rail. (1) The base of release 1.3, whose partition adds M5
stripes over its logic band; release 1.2 read 0.994%. The 1.5 and
1.6 GHz columns come from run grade-04 and the partition drop of the
1.6 GHz base from run base-03. (2) The low-power base, the partition of
run lp-04 and the top of run lp-06, with the power limits of 26.26 mW a
partition and 221.7 mW a tile.

6. Resets
=========

Both resets are active low. ``rst_n`` is the core reset. It is asserted
asynchronously and released through the tile's own synchronizer, so the
chip can release it at any point of the ``clk`` cycle. ``hresetn`` is the
fabric reset. It is sampled at ``hclk`` edges and must be released in step
with ``hclk``, as AHB requires, within the AHB input budget. The minimum
lengths are given below (Interface Specification, section 8, derived in
the Tile Specification, section 6.3).

=============  =================================  ==============================
Reset          Held low for at least              Clears
=============  =================================  ==============================
``rst_n``      16 ``clk`` and 8 ``hclk`` cycles   Core: slots, rows, queue,
                                                  credits and core counters.
                                                  The error flags are kept
``hresetn``    8 ``hclk`` and 16 ``clk`` cycles   Register file, so ENABLE falls
=============  =================================  ==============================

Both lengths of a reset apply at once, so both clocks must run while a
reset is held, at any rate, shift included. The Interface Specification
sets no order between the two resets. The core's error flags are cleared
only while both resets are held low together, so at power-up and after
scan shift they must overlap for the lengths above. A power-up sequence
that meets its rules is given below, with the port behaviour of the Interface
Specification, section 8.

#. Start ``clk`` and ``hclk`` and hold ``rst_n`` and ``hresetn`` low
   together for the lengths above. ``wc_ready``, ``act_ready`` and ``ps_valid`` are low
   from the third ``clk`` edge. ``hreadyout`` and ``hresp`` are defined from
   the first ``hclk`` edge that samples ``hresetn`` low.
#. Release ``hresetn`` with ``hclk``. A transfer whose address phase is at
   the first edge that samples ``hresetn`` high is accepted. The counter
   registers read zero until the first snapshot completes.
#. Release ``rst_n``. ``core_reset`` falls at the fourth ``clk`` edge after
   the release, or at the fifth when the synchronizer resolves late.
#. Write 1 to ``CTRL.ENABLE``. Beat 0 of chunk 0 can be accepted at the
   fifth ``clk`` edge after the release of ``rst_n`` at the earliest, and
   ``wc_ready`` rises once chunk 0 is written (section 7).

A core reset alone keeps the register file and its ENABLE, and the
upstream streams must then restart as section 7 gives. Errors of the rows
delivered before it are still reported (Interface Specification,
section 8). A fabric reset
alone clears ENABLE, so the core stops accepting and drains, and the
partial-sum stream continues.

7. Weight buffer, activations and accumulator
=============================================

The tile exchanges three valid/ready streams on ``clk`` with its
neighbours, listed below. The rules are those of the Interface
Specification, sections 4, 5 and 8.

==============  ===========  =====  ==========================================
Stream          Ports        Edge   Transfer
==============  ===========  =====  ==========================================
Weight codes    ``wc_*``     south  One row of 64 codes, ``wc_last`` on the
                                    last row of a set
Activations     ``act_*``    north  One beat of a chunk, 32 beats a chunk, no
                                    last signal
Partial sums    ``ps_*``     north  One row of six sums for every accepted
                                    row, in order, ``ps_last`` copied from
                                    ``wc_last``
==============  ===========  =====  ==========================================

A transfer takes place at a rising ``clk`` edge at which valid and ready
are both high. The tile's ``wc_ready``, ``act_ready``, ``ps_valid``,
``ps_data`` and ``ps_last`` come from registers and never depend on an
input in the same cycle, so a neighbour can wait for ready before it
raises valid, and the accumulator can derive ``ps_ready`` from
``ps_valid``. A source may drop its valid in any cycle, and data is
sampled only at a transfer.

The weight buffer sends the sets of rows, and the activation source the
chunks. The k-th set after a core reset is computed with the k-th chunk
after it. The tile holds two chunks, one in use and one being built, so
the activation source must be able to send chunk k+1 while set k is
being accepted, and the weight buffer must be able to send all of set k
before chunk k+2 is sent. The first row of a set is accepted on the 49th
edge after beat 31 of its chunk at the earliest. ``wc_ready`` is also low
while ``CTRL.ENABLE`` is 0 and during the core reset.

The accumulator may hold ``ps_ready`` low for any number of cycles. Once
``ps_valid`` is high it stays high with its data until the transfer,
except at a core reset. A row holds one of 16 credits from its
acceptance until its partial sums are taken, and ``wc_ready`` is low
while all 16 are held, so the tile stops the weight buffer rather than
drop a row. With the queue empty the latency from a row to its sums is 8
cycles. With ``ps_ready`` high, one activation beat a cycle and
sets of at least 80 rows, the tile accepts one row every cycle.

The tile carries no chunk or set numbers at its ports. After a core
reset both upstream streams must restart from the oldest set whose
``ps_last`` was not accepted: the weight buffer with the first row of that
set and the activation source with beat 0 of that set's chunk. The
accumulator discards the rows of that set that it received before the
reset (Interface Specification, section 8, and Tile Specification,
section 6.4). ``ps_ready`` is ignored during the core reset. A source that
continued where it had stopped would pair rows with the wrong chunk
without any error at the tile.

When ``CTRL.ENABLE`` is cleared, transfers on either input stream can
still be accepted up to the third ``clk`` edge after the ``hclk`` edge
that clears it, or the fourth when the synchronizer resolves late
(Interface Specification, section 5.3). Accepted rows drain as usual.

8. Scan
=======

The tile has 40 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted
with ``scan_en`` high and both clocks at 200 MHz. Each chain belongs to
one clock, and no chain crosses between ``clk`` and ``hclk``. The chains
are listed below (build steps ``make check-floorplan-tile``, which traces
them in the final DEF, and ``make scan-shift-tile``, which shifts them in
the simulator, both on the layout built for the set).

==========  ========  ==================  ====================================
Chains      Clock     Flops               Contents
==========  ========  ==================  ====================================
4p to 4p+3  ``clk``   778 (4p), 779       Partition instance p, in the order
                      (4p+1 to 4p+3)      ``u_part_w0`` to ``u_part_w3``,
                                          ``u_part_e0`` to ``u_part_e3``
32 to 36    ``clk``   524 each            The top's ``clk`` registers
38          ``clk``   524                 The top's ``clk`` registers
37          ``clk``   526                 The top's ``clk`` registers, with
                                          the two new ``clk`` registers of
                                          release 1.1
39          ``hclk``  139                 The top's ``hclk`` registers, with
                                          the new ``hclk`` register
==========  ========  ==================  ====================================

The chains hold 28,729 flops, every scan flop of the tile (28,726 in
release 1.0, whose chains 37 and 39 held 524 and 138; ``make
scan-shift-eco`` prints both). Chains 0 to 31
pass no flop of the top. Every scan flop has an inverting output, so a
chain with an odd number of flops returns its pattern inverted (chains
4p+1 to 4p+3). The synchronizers' 18 flops are not on any chain. The
order of the flops on a chain is that of the scan input connections in
the final netlist, because the chains are stitched by location in
layout and the DEF has no SCANCHAINS section.

``scan_en`` runs as a buffered net to the top's flops and to every
partition. The chip holds it low in functional use, and the functional
constraints set it to 0. The tester holds it high for the whole shift,
which also opens every clock gate through its test pin, and the shift
constraints set it to 1 (the hand-off files on its loads, section 2).
Its change between the two modes is not timed by either set of
constraints. While ``scan_en`` is high the read and write
enables of all 64 SRAMs are low, which the shift simulation checks at
every edge. The shift simulation leaves every input other than the
clocks, ``scan_en`` and ``scan_in`` unknown, the resets included, so
shifting needs no reset. The tile's state after a shift is not defined,
and both resets must be applied together before functional use
(Verification Report, section 7). ``scan_in`` and ``scan_out`` must be static outside
shift.

9. Estimates
============

The figures below are estimates, for the reasons given. FIGURES.txt of
the hand-off set marks the first three as E1 to E3.

* Power, current and drop. The kit's SRAM has an abstract Liberty view
  with no measured power. Each SRAM counts with its view, less the view's
  placeholder clock-pin energy, plus 1.5 mW (Tile Specification,
  section 9). The activity comes from a simulation without cell delays,
  so glitch power is left out.
* Drop of the tile. It is judged at the assumed bumps of section 5.2, not
  at the chip's bumps.
* Timing of paths through the SRAMs. The kit's SRAM view is typical only
  and serves every corner with delays derated by 10% either way.
* Port references. They are measured by the open timer on the flow's
  extraction, which differs a little from the sign-off command's own,
  while the set carries sign-off's extraction. ``make handoff-check``
  holds the resulting difference in slack within 2 ps in both modes.
* Timing of the tile at sign-off. The partitions are timed by their
  timing views, not flat. Flat timing of both levels by the project's own
  script, with every register clocked in both modes, read setup +5.3 ps
  and hold +7.9 ps between registers in the functional mode, and hold
  +7.9 ps in shift, on the tile of release 1.1.1 (``make
  flat-timing-eco``, run eco-02).

10. Limits of these notes
=========================

The following are not covered by the views and must be judged by the
chip:

* The supply drop with the chip's real bump map (section 5).
* Crosstalk, electromigration and antenna effects, for which the kit has
  no rules or the project no check.
* Timing of the paths from the tile's ports to the chip's registers with
  the chip's own clock tree, beyond the budgets of section 4.
* The switch of ``scan_en`` between shift and capture, and any capture at
  the functional rate (section 8).

11. Register map
================

The AHB-Lite slave on ``hclk`` holds the registers below, at byte offsets
within its 4-KB space. Every access is a whole word, an unmapped address
gets the two-cycle ERROR response, and the rules of each field, the
snapshots and the resets are those of the Interface Specification,
sections 6 to 8.

======  =======  ======  ==========  =================================================
Offset  Name     Access  Reset       Contents
======  =======  ======  ==========  =================================================
0x000   CTRL     RW      0           [0] ENABLE
0x004   STATUS   RO      see spec.   [0] ENABLE_SEEN, [1] CORE_RESET, [2] IDLE,
                                     [3] SNAPSHOT_VALID
0x008   ERROR    W1C     0           [0] ILLEGAL_CODE, [1] SATURATED (release 1.1),
                                     [2] RO_WRITE (release 1.3)
0x00C   ROWS     RO      0           rows accepted since core reset
0x010   SETS     RO      0           rows with ``wc_last`` accepted since core reset
0x014   CHUNKS   RO      0           chunks fully received since core reset
0x018   ILLEGAL  RO      0           illegal codes accepted since core reset
0x01C   ID       RO      0x4C475402  constant (0x4C475401 in releases 1.0 to 1.2)
======  =======  ======  ==========  =================================================

ROWS to ILLEGAL and both ERROR bits reach the register file through the
counter snapshot, so a read returns a value at most 40 ``hclk`` cycles
old, and an illegal code or a saturated row sets its bit at most 40
``hclk`` cycles after it. A core reset can delay a report, never lose
it, from releases 1.1.1 and 1.5 (Interface Specification, section 8). SATURATED is set by a row whose partial sum of
some token was +32,768 and was sent as 32,767. In release 1.0, bit 1 of
ERROR reads zero.

From release 1.3 (metal revision 2) a write to a read-only register
(STATUS, ROWS, SETS, CHUNKS, ILLEGAL, ID) gets the two-cycle ERROR
response of an unmapped address, changes nothing, and sets
ERROR.RO_WRITE, which a write of 1 to bit 2 clears; a refusal on the
clearing edge wins. Before it, such a write got OKAY, bit 2 read zero and
ID read 0x4C475401. Software that writes the read-only registers must
expect the ERROR response from release 1.3 on.

12. Spare cells and later metal revisions
=========================================

Both levels of the base carry spare sets of 21 cells: four NAND2x1, four
NOR2x1, four INVx1, two AOI21x1, two OAI21x1, one XOR2x2, one BUFx6f and
two SDFHx1, with a tie-low cell that holds every spare input low (Tile
Specification, section 14). Gates are LVT, but for the first NAND2 and
inverter of a set among ``clk`` logic, which are SLVT. The spare flops are
clocked by their region's tree and sit in its scan chains. Cells are
named ``spare_<set>_<kind>_<n>``. A later revision can use them with
wires alone, so the base masks stay, and the tile's LEF and pins stay as
they are.

The free spares after revision 2 are listed below (``make GRADE=1g6
spares-metal``, run metal-01). Every partition set is free, and so is every
``clk`` set of the top.

=============  ===============================  ======  =========================
Sets           Place (um, from the origin)      Clock   Free after revision 2
=============  ===============================  ======  =========================
spare_p00-p07  each partition, x 16.5 and       clk     all 8 sets, each instance
               50.5, y 12, 40, 57 and 85
spare_t00-t11  top slab, x 292.2, 308.6 and     clk     all 12 sets
               325.0, y 10, 34, 58 and 82
spare_t12      top, (315.0, 96.5)               hclk    see run metal-01
spare_t13      top, (322.5, 96.5)               hclk    see run metal-01
spare_tpin00   beside the north-edge pin         -       7 of 8 buffers
to tpin07      groups, y 101.5 (``tpin06`` at
               ``hwdata[2]``)
=============  ===============================  ======  =========================
