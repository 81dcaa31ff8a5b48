.. ----------------------------------------------------------------------
.. tile-02-first-signoff.rst    Top to GDS and its first sign-off
.. ----------------------------------------------------------------------

=================================================
Run tile-02: top to GDS and its first sign-off
=================================================

The top was taken through its clock tree, routing and GDS on the
partition of run part-04, with the free edge rows at both levels (commit
1336d23, flow at 4 threads). The flow reached setup +52.9 ps at the slow
corner and hold +9.0 ps at the fast corner, with no router violation and
every supply pin connected. Flat timing of both levels read setup +5.3 ps
and hold +7.9 ps between registers.

The first whole sign-off run of the tile stopped on its netlist: a tie
cell and its net had the same name, which a Verilog netlist cannot hold.
The nets now end in ``_out`` (commit 1f461f8). The second run failed seven
checks, listed below with their cause.

=============  =====================================  ================================
Check          Result                                 Cause and fix
=============  =====================================  ================================
structure      37 unread inputs                       AHB inputs that the register
                                                      file ignores by specification;
                                                      allowed in the configuration
equiv, rtl     scan outputs and 3,806 registers       the top's scan was not declared
               differ                                 as inserted logic; declared
crossings      170 unlisted crossings                 no entries yet; listed by
                                                      scheme
slack          hold in shift -35.4 ps (slow),         the layout repaired hold with
               8 scan-input ends                      the functional constraints only,
                                                      which set no hold on the scan
                                                      inputs; the layout adds it now
ir             2.78% VDD, 3.67% VSS (at most 2%)      M8 and M9 too sparse for the
                                                      assumed bumps; denser mesh and
                                                      bumps about the die's centre
gatesim        all 20 runs                            the accumulator model took a
                                                      power-up value of ``ps_valid``
                                                      as a row; it now waits for the
                                                      first core reset to end
=============  =====================================  ================================

The other checks passed, among them lock, design, bench, coverage, power,
the port budgets (sdc), clocks, routing, LVS and macros. DRC and mutants
did not finish before the run was stopped.

The fixes are in commits e861a0c, 6b69c9b and edac014. The flow's new
drop estimate at the assumed bumps reads 1.30% VDD and 1.56% VSS, with
each partition at its sign-off power (222.8 mW in all); after the denser
mesh the router left one short at the slab's west edge, which a round of
tearing up and rerouting its two nets cleared. Flow at finish: setup
+16.0 ps, hold +8.7 ps, no router violation.
