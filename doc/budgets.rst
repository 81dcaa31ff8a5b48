.. ----------------------------------------------------------------------
.. budgets.rst    Port budgets of the partition
.. ----------------------------------------------------------------------

==================================
Pibgorn-LGT Partition Port Budgets
==================================

1. Basis
========

The partition ``lgt_part`` is signed off alone, with input and output
delays on its ports that come from the end-partition path budget of the Bus
Plan, section 8. All eight instances share one netlist, so every port is
budgeted for the position at which its path is longest. The functional
period is 667 ps, with a setup uncertainty of 20 ps and a hold uncertainty
of 8 ps that the partition's constraints apply themselves. An input delay
is the arrival at the pin after the reference edge, and an output delay is
the time required at the pin before the next reference edge. The budgets of
the tile's own ports are given in the Interface Specification, section 2.

2. Clock reference
==================

The reference edge of every port delay is the mean arrival of ``clk`` at
the partition's registers, which the constraints take from the sign-off
command's ``at_mean_arrival``. Before the clock tree is built the clock is
ideal and that arrival is zero. Once the tree is built the reference moves
with the partition's mean insertion delay, so the budgets need no virtual
clock and no latency figure. In the tile, the top balances its registers
that exchange data with the partitions to the mean arrival at the
partition registers, that is, the latency to a partition's clock pin plus
its insertion delay, which is the same in every instance. The skew left
after balancing falls within the 97-ps margin of the path budget, and flat
timing across both levels checks it.

3. Code bus
===========

The code bus leaves the top at E0 and reaches the end partition after
three crossings. Own-slot codes are latest at the end partition:

   own-slot input delay = 100 + 3 · 110 = 430 ps

   window to E1 = 667 - 20 - 430 = 217 ps = 120 (capture) + 97 (margin)

Through inputs are latest at position 2, which passes slot 1 to the end
partition. Through outputs must leave room for the end partition's capture
and the margin:

   through input delay = 100 + 2 · 110 = 320 ps

   through output delay = 120 + 97 = 217 ps

   through window = 667 - 20 - 320 - 217 = 110 ps

4. Sum bus
==========

The sum bus is the mirror image of the code bus. The end partition's own
sum crosses three partitions and the centre wire to the top's E5 register,
and the margin stays with the partition's own window as on the code bus:

   own-sum output delay = 3 · 110 + 100 = 430 ps

   window from E4 = 667 - 20 - 430 = 217 ps = 120 (launch) + 97 (margin)

Through inputs are latest at position 0, which passes slot 2 from the end
partition. Through outputs need only the centre wire and the top's capture:

   through input delay = 217 + 2 · 110 = 437 ps

   through output delay = 100 ps

   through window = 667 - 20 - 437 - 100 = 110 ps

5. Registered buses
===================

The activation and build-control buses run from a register at one
partition's inner edge to the register at the next partition's inner edge,
one partition pitch (71.28 um). The launch needs a clock to output and a
crossing, about 100 + 110 = 210 ps, and the capture about 120 ps. Of the
667 - 20 = 647 ps, 317 ps are left, and they are split about evenly:

   input delay = 210 + 157 = 367 ps, leaving 667 - 20 - 367 = 280 ps to the
   register

   output delay = 120 + 160 = 280 ps, leaving 667 - 20 - 280 = 367 ps from
   the register

The top's own path to position 0 is shorter than a partition pitch and fits
the same budget.

6. Functional budgets
=====================

The port budgets in functional mode are listed below. Every minimum input
and output delay is 0 ps, and flat timing checks hold with the real
arrivals. ``scan_en`` is held at 0 by case analysis in this mode, and the
scan ports carry no data, so they take the budget of a registered bus to
stay constrained.

==============================  =====  ==========  ===========  ====================
Port group                      Bits   Input (ps)  Output (ps)  Window inside (ps)
==============================  =====  ==========  ===========  ====================
``code_in`` slot 0              58     430                      217 to E1
``code_in`` slots 1 to 3        174    320                      110 to ``code_out``
``code_out``                    174                217
``psum_out`` slot 0             84                 430          217 from E4
``psum_in``                     252    437                      110 to ``psum_out``
``psum_out`` slots 1 to 3       252                100
``act_in``, ``bld_in``          203    367                      280 to the register
``act_out``, ``bld_out``        202                280          367 from the register
``scan_en``, ``scan_in``        5      367
``scan_out``                    4                  280
==============================  =====  ==========  ===========  ====================

7. Shift-mode budgets
=====================

In shift mode both clocks run at 200 MHz (5,000 ps) with the same
uncertainties, and ``scan_en`` is held at 1 by case analysis. The tester
gives 1,000 ps at the tile's ports, and the top's repeated scan wires to the
farthest partition, about 260 um along the clock strip, are given 500 ps.
Every partition input therefore takes an input delay of 1,500 ps and every
output an output delay of 1,500 ps, with minimum delays of 0 ps. That
leaves 5,000 - 20 - 1,500 = 3,480 ps between a pin and a register, and
5,000 - 20 - 3,000 = 1,980 ps for a through path.

==============================  ==========  ===========
Port group                      Input (ps)  Output (ps)
==============================  ==========  ===========
``scan_in``, ``scan_en``        1,500
``scan_out``                                1,500
Every other input               1,500
Every other output                          1,500
==============================  ==========  ===========

8. Checks
=========

The partition's sign-off checks these budgets at its ports, at the slow and
fast corners in both modes. Flat timing across both levels, with extracted
parasitics, checks the paths that the budgets split. Their results are
recorded in runs/.

9. The 1.6 GHz grade
====================

The grade runs ``clk`` at 625 ps with the same uncertainties (20 ps setup,
8 ps hold), so 625 - 20 = 605 ps are left for a path, 42 ps less than at
667 ps. The physical figures of the sections above stay as they are: a
crossing of one partition takes 110 ps, the top's launch and centre wire
100 ps, a capture 120 ps, and a registered bus's launch 210 ps. The 42 ps
come out of the margins, and every window that a partition's own logic or
feedthrough needs keeps its width. The numbers are set in one place,
``constraints/grades.sdc``, from which both levels' constraints read them.

Code bus (section 3). The end partition's own slot still arrives after the
top's launch and three crossings, and the window to its code register
keeps the capture and takes what is left of the margin:

   own-slot input delay = 100 + 3 · 110 = 430 ps

   window to E1 = 605 - 430 = 175 ps = 120 (capture) + 55 (margin)

   through input delay = 100 + 2 · 110 = 320 ps

   through output delay = 120 + 55 = 175 ps

   through window = 605 - 320 - 175 = 110 ps

Sum bus (section 4), the mirror image:

   own-sum output delay = 3 · 110 + 100 = 430 ps

   window from E4 = 605 - 430 = 175 ps = 120 (launch) + 55 (margin)

   through input delay = 175 + 2 · 110 = 395 ps

   through output delay = 100 ps

   through window = 605 - 395 - 100 = 110 ps

Registered buses (section 5). Of the 605 ps, 605 - 210 - 120 = 275 ps
are left, split 137 and 138:

   input delay = 210 + 137 = 347 ps, leaving 605 - 347 = 258 ps to the
   register

   output delay = 120 + 138 = 258 ps, leaving 605 - 258 = 347 ps from the
   register

Least input delays. At 667 ps every minimum delay is 0 ps. Hold repair
then pads the feedthroughs, whose buffers give about 20 ps at the fast
corner against a hold requirement of 8 ps plus the flow's 12-ps margin,
and each pad of about 30 ps at the slow corner comes out of a 110-ps
through window. The first placement and routing of the grade
(run grade-01) lost 21.8 ps so on 88 feedthrough ends. Every data input of a partition is driven by a register,
in the top or in a partition, directly or through feedthroughs, whose
clock-to-output at the fast corner is about 31 ps (SDFHx1, LVT). The
grade therefore gives ``code_in``, ``psum_in``, ``act_in`` and ``bld_in`` a
least input delay of 15 ps in both modes, since the same registers drive
them in shift. The partitions' registers are clocked 14 to 24 ps after
the top's at the fast corner, so the least input delay is a repair
setting, not a hold budget that adds up between the levels: flat timing
across both levels checks hold with the real arrivals. The scan ports
keep 0 ps.

==============================  =====  ==========  ===========  ====================
Port group (1.6 GHz grade)      Bits   Input (ps)  Output (ps)  Window inside (ps)
==============================  =====  ==========  ===========  ====================
``code_in`` slot 0              58     15 to 430                175 to E1
``code_in`` slots 1 to 3        174    15 to 320                110 to ``code_out``
``code_out``                    174                0 to 175
``psum_out`` slot 0             84                 0 to 430     175 from E4
``psum_in``                     252    15 to 395                110 to ``psum_out``
``psum_out`` slots 1 to 3       252                0 to 100
``act_in``, ``bld_in``          203    15 to 347                258 to the register
``act_out``, ``bld_out``        202                0 to 258     347 from the register
``scan_en``, ``scan_in``        5      0 to 347
``scan_out``                    4                  0 to 258
==============================  =====  ==========  ===========  ====================

Shift mode (section 7) is the same in both grades, 200 MHz and 1,500 ps
at every partition port, but for the least input delay of the data
inputs above.
