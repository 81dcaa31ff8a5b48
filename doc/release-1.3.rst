.. ----------------------------------------------------------------------
.. release-1.3.rst    Release 1.3 of the tile, base with spares and metal revision 2
.. ----------------------------------------------------------------------

=======================
Pibgorn-LGT Release 1.3
=======================

1. Release
==========

Release 1.3 makes the 1.6 GHz grade the tape-out base of the tile and
adds its first metal-only revision. It is the base's partition with the
tile of metal revision 2: ``clk`` at 625 ps at the slow corner (SS,
0.63 V, 100 C), the outline of releases 1.0 to 1.2 and every tile pin on
the same layer and in the same place. Its figures come from the release
run of commit b958794 (run release-1.3): a clean clone with an empty
build folder, ``make signoff`` and the sign-off command with
``--release`` on ``lgt_part_1g6`` and ``lgt_tile_1g6-metal``, each
SIGNOFF PASS.

Release 1.1 stays as it is. The same ``make signoff`` rebuilt the
layouts of release 1.0 and the ECO of release 1.1 byte for byte
(partition GDS ``1a138bae``, tile GDS ``ff8502b3``, ECO tile GDS
``32b2121b``) and signed off ``lgt_part``, ``lgt_tile`` and
``lgt_tile-saturated`` again. Release 1.2, the grade without spares, is
superseded by the base; it rebuilds from its own commit (``git checkout
4a98ecd`` in a clean clone, then ``make signoff-1g6``).

2. The base and its spares
==========================

Both levels of the grade were laid out again from the function of
release 1.1, synthesized at 625 ps as in release 1.2, with spare cells
(Tile Specification, section 14; Integration Notes, section 12):

* Sets of 21 cells: four NAND2x1, four NOR2x1, four INVx1, two AOI21x1,
  two OAI21x1, an XOR2x2, a BUFx6f, two SDFHx1 and a TIELO that ties
  every spare gate's inputs low. The gates are LVT; in the sets among
  ``clk`` logic the first NAND2 and the first inverter are SLVT. No spare
  flop is SLVT.
* Eight sets in each partition, on a grid over the logic rows between
  and around its SRAMs; at the top twelve ``clk`` sets over both halves
  of the centre slab, two ``hclk`` sets over the register file, and eight
  spare buffers beside the AHB-Lite and other north-edge pin groups.
* The sets are placed after the first global placement with a fixed
  status and held from repair, buffering and hold fixing. The spare
  flops have D tied low, are clocked by their region's tree (``hclk``
  over the register file, ``clk`` elsewhere) and are stitched into that
  clock's scan chains, which run by clock leaf.
* Measured by ``make GRADE=1g6 spares``, whose fault run fails on each
  of its 13 damaged copies: 168 spares a partition (1.00%
  of its cells) and 310 at the top (1.96%), every register within
  23.8 um of a set in a partition and 19.9 um at the top, the spares'
  leakage 0.32% and 1.56% of each level's (estimate from the Liberty's
  state leakages).

Beside the spares, the base changed these against release 1.2:

* The partition's grid doubles the M5 stripes over its logic band at the
  release width, which the deck accepts; its drop fell from 0.994% to
  0.595% (run base-03).
* The weight-code input's hold pads are trimmed after routing to the
  hold that sign-off sees with the flow's 10-ps margin and a 2-ps guard:
  868 pads became 753, 303 of them BUFx2, and flat hold on that input is
  +10.7 ps at the fast corner (runs base-02, base-04). The difference
  between the flow's and sign-off's extraction is stated, not removed:
  the router's extractor gives the clock's leaf nets 16.6% more
  capacitance, 1.65 ps at the weight-code registers at the slow corner
  (run base-02).
* The partition's scan chains are toured by clock leaf: 813 hold buffers
  against 1,352 in release 1.2.

3. Metal revision 2
===================

Metal revision 2 changes the AHB-Lite register file (Interface
Specification, sections 6 and 9): a write to a read-only register
(STATUS, ROWS, SETS, CHUNKS, ILLEGAL, ID) gets the two-cycle ERROR
response and has no other effect; ERROR gains bit 2, RO_WRITE, set by
such a write and cleared by writing 1, a set in the same cycle as the
clearing write winning; ID reads 0x4C475402. The change is the patch set
``eco/ro_write`` over ``eco/saturated`` (RTL and bench; the model has no
register file).

``make GRADE=1g6 metal`` maps the patch's difference onto the spare gates
alone (17 cells: 6 NAND2, 5 INV, 3 NOR2, 2 AOI21, 1 OAI21) in sets t13 and
t12 over the register file, puts RO_WRITE on a spare flop of the
register file's ``hclk`` leaf and ``hwdata[2]`` through the spare buffer
beside its pin, taps nets of the address phase and of the read
multiplexer found by structure and by an equivalence match, and routes
the 35 changed nets with every other wire held (run metal-01). The
revision's LEF equals the base's byte for byte. After the revision set
t12 keeps 16 of its 20 cells free and t13 keeps 6; every other set is
free (Integration Notes, section 12).

4. Figures
==========

The figures of the release run are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack, func, slow           +24.4 ps tile (base and revision),
                                  +16.9 ps partition
Hold slack, fast, both modes      +8.1 ps tile, +10.2 ps partition
Flat timing, both levels          setup +11.7 ps, hold +8.1 ps, every
                                  register clocked in both modes;
                                  weight-code input +10.7 ps, ``hresetn``
                                  into RO_WRITE +9.4 ps at fast
Rows per 1,000 cycles, latency    1000, 8 cycles, on the RTL and both
                                  netlists
Rebuild, first beat to first row  80 cycles (limit 96)
Power, typical, workload          235.0 mW, 27.8 mW a partition, SRAMs at
                                  1.6 mW each (estimate, SRAM views)
Static drop, partition            0.595% VDD, 0.518% VSS (limit 1%)
Static drop, top                  1.715% VDD, 1.832% VSS at the assumed
                                  bumps (estimate, limit 2%)
SLVT share                        20.9% partition, 7.2% top, by the flow
                                  gates (limit 32%)
Cells as placed                   149,561: 16,723 a partition, 15,777 at
                                  the top, with 64 SRAMs
Spares                            168 a partition (1.00%), 310 at the top
                                  (1.96%); 19 used by revision 2
Revision: cells added, removed,   0, 0, 0, 0; 35 nets rerouted (at most 35)
moved, resized
Revision: frozen                  ports, pins, pin order, outline,
                                  placement, base layers, clock tree:
                                  0 changes
Tile LEF                          byte for byte the base's and release 1.1's
                                  (``badae56c``)
Coverage, line and branch         100%, 100%
Mutants, extra bench              100% and 95% at each level (runs base-04,
                                  metal-01)
Mutants, release bars             96.7% and 85.0% at each level, main bench
                                  alone
Hand-off read-back                48 slacks within 2 ps, every register
                                  clocked
================================  ==========================================

The grade builds with ``make GRADE=1g6 TARGET`` (or ``make
grade-TARGET``) in ``build/grade-1g6``, and the revision with ``make
GRADE=1g6 metal``. ``make signoff-part-1g6 signoff-tile-1g6
signoff-metal-1g6`` run the sign-off command on the base and the
revision. The own checks run with ``make own-checks-1g6
own-checks-1g6-fault`` on the base and ``make GRADE=1g6 metal-own-checks
metal-own-checks-fault drc-windows-metal`` on the revision, and the spare
figures with ``make GRADE=1g6 spares spares-fault spares-metal``. The
revision's tile is drawn by ``make GRADE=1g6 metal-picture`` into
``doc/images/layout-1.3.png`` (run metal-01).

5. Closed and open
==================

Closed: the base partition and the revision's tile signed off with
``--release``; the base's tile (``lgt_tile_1g6``) signed off; the own
checks of the base and of the revision (flat timing, scan shift,
floorplan and bus plan, four-state reset simulation, equivalence, flow
gates with the SLVT share, the spare figures, the DRC windows of the
rerouted nets) with their fault runs; every DRC window of the base
partition drawn with no judged marker (68 by its own runs, the other 2
through the tile's runs over the instances, run base-05); the hand-off
set with its
read-back; release 1.1 rebuilt and signed off again. ``signoff/pending``
is empty.

Open, each with its cause in the README and the run records:

* The base tile's DRC: its own draws cover 618 of its 682 windows (18
  runs of the deck, run base-05), none with a judged marker; the other
  64 are undrawn. Both windows that the revision's rerouted nets cross
  were drawn (run metal-01).
* ``hresetn`` into the RO_WRITE flop keeps +9.4 ps of hold at the fast
  corner in flat timing, under the flow's 10-ps margin (run metal-01).
* The revision's router kept the clock root's double spacing at all but
  one place beside the held wires (its warning DRT-9933); sign-off's
  rules pass there.
* Sign-off's structure check raises nothing on the spares and refuses an
  allowance that matches nothing, so the configurations list no spare
  allowance with its reason; the spares' reasons stand in the Tile
  Specification, section 14.
* The flow's extraction differs from sign-off's as stated in section 2.
* The scan chains, toured by clock leaf, keep one hop of up to 83 um a
  chain, which repair buffers (run base-01).
* The spare flops are held from sizing only once the clock tree is built
  (Design Review, section 4, R13); none was sized.
* Those of release 1.1 stand: the clock-gate case of the open timer in
  shift (``make handoff-timer-case``), mutant T107 caught only on the
  RTL, the drop judged at an assumed bump plan, SRAM views that are
  abstract, and markers of the rules that stock blocks also break.

6. Hand-off set
===============

``make grade-handoff`` builds the set of release 1.3 in
``build/grade-1g6/handoff``, in the form of the Integration Notes,
section 2: the base partition and the revision's tile, with the
revision's register map in the Integration Notes, section 11. ``make
grade-handoff-check`` read it back within 2 ps of sign-off in both modes
with every register clocked (48 slacks, run release-1.3). The
parasitics are the sign-off command's extraction, whose header holds the
date of the run, so their checksums differ from run to run. The
checksums of the release run's set are listed below.

===================================  ================
File                                 SHA-256 (first 16)
===================================  ================
FIGURES.txt                          a4018aedbf27c4b2
doc/budgets.rst                      2a695af3a3dc47c1
doc/bus_plan.rst                     c28804bd6e9f18b3
doc/integration.rst                  555ac6522bc2f933
doc/pin_table.rst                    05da0a810ee51562
lgt_part/lgt_part.def                9a1c90ec19aeedba
lgt_part/lgt_part.gds                25b60debe732925c
lgt_part/lgt_part.lef                48b7d11d679e28fd
lgt_part/lgt_part.spef               7cf429b114a6bfff
lgt_part/lgt_part.v                  258f16bf97ed3958
lgt_part/lgt_part_fast.lib           e4ad79945d09cbf9
lgt_part/lgt_part_func_fast.sdc      129282f9fdfb84d6
lgt_part/lgt_part_func_slow.sdc      141fe7aa360b2c26
lgt_part/lgt_part_func_typical.sdc   cdedaae4832df017
lgt_part/lgt_part_shift_fast.sdc     b9a64d57fef74b0f
lgt_part/lgt_part_shift_slow.sdc     60e1bc8131c9673b
lgt_part/lgt_part_shift_typical.sdc  4424693ba9fc21e0
lgt_part/lgt_part_slow.lib           0e013c8245fd74c2
lgt_part/lgt_part_typical.lib        443e34c39b8b56f8
lgt_tile/lgt_tile.def                87d4ce0ab7491fec
lgt_tile/lgt_tile.gds                ed83a565972f4a89
lgt_tile/lgt_tile.lef                badae56c73f9778b
lgt_tile/lgt_tile.spef               2f86c9827bdfca6d
lgt_tile/lgt_tile.v                  d98ffdca92e12a2c
lgt_tile/lgt_tile_fast.lib           0624b409b6eebe67
lgt_tile/lgt_tile_func_fast.sdc      1198f882073e7ccd
lgt_tile/lgt_tile_func_slow.sdc      935625d00d058522
lgt_tile/lgt_tile_func_typical.sdc   77f2c58c9e2778d6
lgt_tile/lgt_tile_shift_fast.sdc     cbb0560c9e3160b4
lgt_tile/lgt_tile_shift_slow.sdc     bbe4158952f3b971
lgt_tile/lgt_tile_shift_typical.sdc  cb06c159ab31095d
lgt_tile/lgt_tile_slow.lib           398d0b78b7c7e3b1
lgt_tile/lgt_tile_typical.lib        8bbe355bfed20d4f
===================================  ================
