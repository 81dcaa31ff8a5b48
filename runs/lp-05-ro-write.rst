.. ----------------------------------------------------------------------
.. lp-05-ro-write.rst    Metal revision 2 on the low-power base
.. ----------------------------------------------------------------------

=================================================
Run lp-05: metal revision 2 on the low-power base
=================================================

Metal revision 2 (ERROR.RO_WRITE, Tile Specification, section 14.6)
was made again by the same stage, ``make GRADE=1g6_lp metal``, on the
low-power base's final, filled top of run lp-04 (layout of commit
5f140ae). The taps were found in the new base's netlist as before, by
structure (the mapped write ``_15064_``, ``error_first_q``'s input
``_15062_``, the buffered ``haddr[2]``, ``haddr[4]`` and ``hresetn``,
the old ``hrdata[2:0]`` at their port buffers) and by an equivalence
match (the write of ERROR, one equal net). The difference mapped onto
17 spare gates of the same kinds as on release 1.3's base, 6 NAND2, 5
INV, 3 NOR2, 2 AOI21 and 1 OAI21, 14 in set t13 and 3 in set t12 (13
and 4 before), with a spare
flop of set t13 as the RO_WRITE flop and the spare buffer beside
``hwdata[2]``. The stage listed 35 nets before routing, as on release
1.3's base, and the configuration's goal takes that count. The router
left no violation, and the revision's LEF is byte for byte the base's.

Sign-off
========

``signoff run signoff/lgt_tile_1g6_lp_metal.toml --record`` passed
(``runs/signoff/lgt_tile_1g6_lp_metal.txt``).

=================================  ============================
Figure                             lgt_tile_1g6_lp-metal
=================================  ============================
Verdict                            SIGNOFF PASS (31)
Frozen                             7 of 7 keeps, 0 changes
Cells added, removed, moved,       0, 0, 0, 0
resized
Nets rerouted                      35 (at most 35)
Faults                             5 of 5 fail as they must
Power, typical, workload           221.595 mW (at most 221.7)
Setup, slow / hold, fast           +20.4 ps / +9.4 ps
Static drop                        1.716%
=================================  ============================

Own checks
==========

Flat timing of the revision with the low-power partition (``make
GRADE=1g6_lp flat-timing-metal``) passed in both modes at both corners.
``hresetn`` into the RO_WRITE flop (``spare_t13_flop_1/D``) keeps
+9.9 ps of hold at the fast corner, against +9.4 ps in release 1.3 and
the flow's 10-ps margin, and +67.2 ps of setup at the slow corner into
the fabric reset synchronizer. Both windows that the wires of the 35
nets cross were drawn by the sign-off run with no judged marker (``make
GRADE=1g6_lp drc-windows-metal``). Scan shift, equivalence with the
patched RTL and the floorplan check of the revision run in the release
run (run release-1.4).
