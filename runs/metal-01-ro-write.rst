.. ----------------------------------------------------------------------
.. metal-01-ro-write.rst    Metal revision 2 on the base
.. ----------------------------------------------------------------------

==============================================
Run metal-01: metal revision 2, ERROR.RO_WRITE
==============================================

Metal revision 2 (Tile Specification, section 14.6) was made on the
base's final, filled top of run base-04 by ``make GRADE=1g6 metal``,
layout of commit d27cedc, in about a minute.

Taps and mapping
================

``scripts/metal_taps.py`` simulated the base's 22,687 nets on 512 random
bits a register, port and macro output, and chose these taps::

  structure  write_mapped    _15081_   write_q's input, ahead of its hold pad
  structure  error_first_in  _09584_   error_first_q's input
  structure  haddr[2], haddr[4], hresetn behind their port buffers
  structure  hrdata_old[0:2] net1603, net1614, net1625, the port buffers' inputs
  equivalent write_error     _11036_   (of 1 equal net): write_q and ERROR addressed
  equivalent read_error, read_id: none, built from index_q

It also checks on the words that the mapped write is low whenever
``hresetn`` is (Design Review R8). The difference
(``eco/ro_write/difference.sv``) mapped onto the spare gates alone gave 17
cells: 6 NAND2, 5 INV, 3 NOR2, 2 AOI21 and 1 OAI21. The stage put them on
the nearest free spares, 13 in set t13 and 4 in set t12 over the register
file, RO_WRITE on ``spare_t13_flop_1`` of the register file's ``hclk``
leaf, and ``hwdata[2]`` through ``spare_tpin06_buffer_0`` beside its pin.
Set t12 keeps 16 of its 20 cells free, t13 keeps 6, and every other set
is free.

Routing
=======

The stage listed 35 nets whose pins change. A first route on the edited
database itself rerouted 43 (37 listed on a trial base): the router moved
six neighbouring nets by a few tracks at their pins, with those nets held
as dont_touch as well. The changed nets are therefore routed in a session
of their own on a copy whose other wiring is fixed (``scripts/def_hold.py``),
and their wiring is written into the edited database, so every other
object keeps its order: the revision's LEF equals the base's byte for
byte. The route left no violation, and the nets rerouted are exactly the
35 listed; the router kept the double spacing of the clock root's rule
at all but one place beside fixed wires (its warning DRT-9933).

=============================================  ===========  ============
Through the used spares (flow)                 setup, slow  hold, fast
=============================================  ===========  ============
Worst path                                     +54.4 ps     +9.7 ps
=============================================  ===========  ============

The worst hold path is ``hresetn`` into the RO_WRITE flop through two
NAND2.

Sign-off
========

The revision was signed off with ``--record`` on the grade's locked limits,
with the base's final layout frozen. A first run failed two of its five
faults, whose damaged DEF the reader refused (the moved pin was written
after ``+ USE SIGNAL``); with the fault script mended::

  SIGNOFF PASS lgt_tile_1g6-metal: 31 passed; not applicable: antenna, rebuilt, record

==================================  =================================
Figure                              Revision
==================================  =================================
Cells added, removed, moved, sized  0, 0, 0, 0 (goals of 0)
Nets rerouted                       35 (goal: at most the 35 listed)
Frozen                              ports, pins, pin order, outline,
                                    placement, base layers, clock tree:
                                    0 changes
Setup / hold slack                  +24.4 ps / +8.1 ps
Faults                              5 of 5 fail as they must: a moved
                                    spare and an RVT one (``frozen``),
                                    each item undone (``equiv``)
DRC windows of the rerouted nets    2 of 682, both drawn by the run,
                                    0 markers (``make GRADE=1g6
                                    drc-windows-metal``)
==================================  =================================

Own checks
==========

The revision's own checks (``make GRADE=1g6 metal-own-checks``) passed,
and each fault run failed as it must (``make GRADE=1g6
metal-own-checks-fault``).

* Flat timing on the revision's own hand-off constraints, whose port
  references are measured on its sign-off parasitics, with the base
  partition, both modes, slow and fast, every register clocked: setup
  +11.7 ps (a partition's builder lane), hold +8.1 ps (an output queue
  shift hop); ``hresetn`` into the RO_WRITE flop +9.4 ps at the fast
  corner. A first run read the weight-code hold at -14.6 ps, because the
  grade exported the base's sign-off parasitics of an older top as every
  hand-off reference (run base-02); the revision's set now names its
  own.
* Scan shift through all 40 chains, 28,885 scan flops; chain 39 keeps
  143 flops, RO_WRITE's among them, and the fault run that ties the
  flop's scan input low fails.
* The floorplan and bus-plan checks on the revision's DEF against the
  patched RTL.
* Equivalence with the patched RTL (``make GRADE=1g6 equiv-metal``):
  equivalent, the spare flop paired with ``ro_write_q`` by its function.
* The spare figures in revision mode against the base: every spare in
  the base's place, 19 used, 1.96% of the cells.
* ``make GRADE=1g6 drc-windows-metal``: the 2 windows that the 35
  rerouted nets cross were both drawn by the sign-off run, with no
  marker.

The revision's hand-off set (``make grade-handoff``, the base partition
and the revision's tile) read back within 2 ps of sign-off in both modes
and at every corner, with every register clocked, and its fault run
failed on all 48 slacks.
