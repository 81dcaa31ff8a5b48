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

The function, ports and registers are given in the Interface
Specification. This document gives what the chip needs to place, route,
time and power the tile. The figures below name the run or the build step
that made them.

2. Views
========

``make handoff`` builds both levels from the sources and collects the
views below in ``build/handoff/lgt_tile`` and ``build/handoff/lgt_part``,
with a SHA256SUMS file. The chip needs only the tile's set. The
partition's set is for flat timing and for checks that look inside the
tile.

=======================================  ============================================
File                                     Contents
=======================================  ============================================
``lgt_tile.gds``                         Layout, with the partitions' layout merged
``lgt_tile.lef``                         Abstract: outline, pins, obstructions
``lgt_tile_slow.lib``                    Timing view, SS 0.63 V 100 C
``lgt_tile_fast.lib``                    Timing view, fast corner of the kit
``lgt_tile_typical.lib``                 Timing view, typical corner, for power
``lgt_tile.v``                           Final netlist, partitions as cells
``lgt_tile.def``, ``lgt_tile.spef``      Final placement and routing, parasitics
``lgt_tile.sdc``                         Constraints of the functional mode
``lgt_tile_shift.sdc``                   Constraints of the scan shift mode
=======================================  ============================================

Each timing view is written in a session that holds its corner alone,
from constraints without driving cells on the ports. A view written with
several corners loaded takes the slow clock-to-output at the fast corner,
which would hide hold misses at the chip level. Each view models the
partitions by their own views of the same corner.

3. Pins
=======

All signal pins lie within the middle third of their edge (205.7 um to
411.5 um from the west edge), on M5 and M7. The weight-code interface is
on the south edge, facing the weight buffer. Everything else is on the
north edge. The pin groups are listed below, with the span of their
centres from the west edge.

======  ============================================  ======  ===============
Edge    Ports                                         Pins    Span (um)
======  ============================================  ======  ===============
South   ``wc_valid``, ``wc_ready``, ``wc_data``,      451     293.1 to 324.1
        ``wc_last``
North   ``act_*``                                     386     288.3 to 323.0
North   ``ps_*``                                      99      301.5 to 309.6
North   AHB-Lite ``h*``, ``hclk``, ``hresetn``        88      309.7 to 329.3
North   ``clk``, ``rst_n``, ``scan_en``               3       307.0 to 307.8
North   ``scan_in``, ``scan_out``                     80      286.1 to 331.1
======  ============================================  ======  ===============

Each input has a BUFx2 driver and each output a 5 fF load in the port
budgets of section 4, and each port has a buffer of its own next to its
pin. ``hclk`` and ``hresetn`` lie at 309.7 um, beside ``clk``. The pin
positions are in the LEF and are fixed from RTL freeze on.

4. Clocks and port timing
=========================

``clk`` runs at 1.5 GHz (666.7 ps) and ``hclk`` at 1.0 GHz. They are
asynchronous to each other. In scan shift both run at 200 MHz.

The port budgets count from the mean clock arrival at the registers of
the tile, at each corner, so that the chip places its own registers to
that arrival. The mean arrivals of the build that these notes describe
are given below (flow report ``build/lgt_tile/reports/finish/balance.txt``).
The partitions' registers lie 10 to 21 ps after the top's own.

======  ======================  ===========================
Corner  Top registers (ps)      Partition registers (ps)
======  ======================  ===========================
Slow    264.6                   274.4 to 285.1
Fast    169.1                   178.5 to 185.0
======  ======================  ===========================

The budgets of the functional mode are the specification's and are given
below as the input and output windows within the clock period, from the
mean arrival.

=====================================  ==========  ============================
Ports                                  Clock       Window (ns), both directions
=====================================  ==========  ============================
``wc_*``                               ``clk``     0.0 to 0.235
``act_*``, ``ps_*``                    ``clk``     0.0 to 0.265
AHB-Lite, ``hresetn``                  ``hclk``    0.0 to 0.5
Every port in shift                    both        0.0 to 1.0
=====================================  ==========  ============================

``rst_n`` and ``hresetn`` are released through the tile's own
synchronizers and have no hold requirement. ``scan_in`` and ``scan_out``
are static outside shift.

5. Power
========

The tile has one supply, VDD at 0.63 V (slow) to 0.77 V (fast), and VSS.
Its supply pins are 57 VSS and 56 VDD straps on M9, 2 um wide and the
full height of the tile, in pairs every 10.8 um. The VSS straps are
centred at 8.0 um + n · 10.8 um from the west edge, and each VDD strap
4.0 um east of its VSS strap. M8 crosses them in pairs every 10.8 um, M7
carries the supply down onto the partitions' M6 pins, and the partitions
have M5 and M6 straps of their own.

The static drop is judged at assumed bump positions, because the chip's
bump map is not known to the tile. The assumption is 29 columns of bumps
21.6 um apart, placed about the die's centre, with VDD and VSS in turn
and VDD in both end columns, and two rows at 25.7 um and 77.2 um from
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
judge the drop again with its own bump map. The limit of 3% a rail is
split into 1% inside a partition and 2% in the tile above it.

6. Scan
=======

The tile has 40 scan chains, ``scan_in[39:0]`` to ``scan_out[39:0]``,
shifted with ``scan_en`` high. Chains 0 to 31 are the partitions' own
(four a partition, 778 or 779 flops), chains 32 to 38 hold the top's
``clk`` registers (524 flops each) and chain 39 its ``hclk`` registers
(138 flops). Every scan flop has an inverting output, so a chain with an
odd number of flops returns its pattern inverted. The table SRAMs are
disabled while ``scan_en`` is high. No chain crosses between ``clk`` and
``hclk``, and the synchronizers' flops are not on any chain. The chain
lengths and inversions above are from the scan shift simulation
(``make scan-shift-tile``).

7. Limits of these notes
========================

The following are not covered by the views and must be judged by the
chip:

* The supply drop with the chip's real bump map (section 5).
* Crosstalk, electromigration and antenna effects, for which the kit has
  no rules or the project no check.
* Timing of the paths from the tile's ports to the chip's registers with
  the chip's own clock tree, beyond the budgets of section 4.
