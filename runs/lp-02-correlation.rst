.. ----------------------------------------------------------------------
.. lp-02-correlation.rst    Stage power against sign-off's power run
.. ----------------------------------------------------------------------

=========================================================
Run lp-02: power at placement and global route, sign-off
=========================================================

The partition of the 1.6 GHz base was measured for power at three stages
of its own flow (placement, global route and finish) on the workload of
the tile testbench, and each figure was set against sign-off's power run
of the same layout (``signoff/power-part-1g6``, 27.765 mW). The layout
was rebuilt by ``make GRADE=1g6 part-finish`` in this run, and its final
DEF is byte for byte the one that sign-off read (SHA-256 beginning
``9a1c90ec``). The figures below are those of ``make GRADE=1g6
stage-power-correlation-part`` (``reports/power_correlation.txt``).

Activity
========

Each stage's netlist, written from its database, stands for every
``lgt_part`` of the tile's RTL in the tile testbench. The cells run as
zero-delay models written from the functions of the kit's typical
Liberty files, the clock gate and the SRAM as the project's own models.
The test ``+test=workload`` ran whole at the bench's 625 ps period
(626 ps at the simulator's 1 ps step), and the SAIF of
``dut.u_part_w0`` covers all of it, reset included::

  NOTE cycle 0: test workload, seed 1, clk 0.6250 ns, hclk 1.0000 ns from 0.208 ns
  NOTE cycle 885: 768 rows accepted in edges 109 to 876
  NOTE cycle 885: 768 rows received, 0 table checks, 0 step clock checks, 885 cycles
  BENCH PASS
  (DURATION 554323)

The duration is sign-off's workload of 554.323 ns. The bench passed on
each of the three netlists, and the file annotated 100.0% of the pins
that the power script counts (61,463 at finish, sign-off's count being
60,054). No cell delays are simulated, so glitch power is left out, as
at sign-off.

Power by class
==============

Power was computed at the typical corner with the SRAMs' run-time view
and 1.6 mW added for each of the eight SRAMs (12.8 mW, counted in the
total and the macros). The placement was timed with ideal clocks, the
later stages with propagated clocks. The parasitics are the stage's
own: ``estimate_parasitics -placement`` at placement, the guides that
the global route stage saved at global route, and the router's SPEF at
finish. The table gives mW, and in parentheses the difference from
sign-off in percent.

=================  ===============  ===============  ===============  ========
Class              Placement        Global route     Finish           Sign-off
=================  ===============  ===============  ===============  ========
Total              25.704 (-7.4)    28.215 (+1.6)    27.979 (+0.8)    27.765
Internal           6.749 (-11.7)    7.683 (+0.5)     7.665 (+0.2)     7.646
Switching          5.063 (-18.6)    6.633 (+6.7)     6.414 (+3.1)     6.219
Leakage            1.092 (-0.7)     1.100 (+0.0)     1.100 (+0.0)     1.100
Clock network      0.346 (-83.2)    2.175 (+5.6)     2.096 (+1.8)     2.060
Registers          3.942 (-0.6)     4.025 (+1.5)     4.013 (+1.2)     3.966
Combinational      7.216 (-3.9)     7.759 (+3.3)     7.619 (+1.5)     7.508
Macros             14.200 (-0.2)    14.255 (+0.2)    14.250 (+0.1)    14.231
=================  ===============  ===============  ===============  ========

The per-instance file of finish lists the same 66,251 instances as
sign-off's. Over the 16,731 cells with power, the median ratio of the
flow's total to sign-off's is 1.015 (switching 1.030, leakage 1.000).

Calibration
===========

The placement has no clock tree, so its clock network is the ``clk`` net
alone. A constant of +1.71 mW (the tree's 2.06 mW at sign-off less
0.35 mW) is therefore named the placement's clock calibration for this
partition. With it the placement reads 27.42 mW, 1.2% under sign-off.
Global route and finish need no offset. They read 1.6% and 0.8% high,
nearly all of it switching power, because the flow's wires carry more
capacitance than sign-off's extraction (next section).

By unit, the power breakdown of finish and of sign-off's own instance
file agree within 0.1 mW on every unit. The clock tree is 2.039 mW in
the flow and 2.003 mW at sign-off, the port buffers 3.727 mW and
3.731 mW.

Wires
=====

The global route's wire length by layer was measured on the stage's
guides and set against the drawn wires of the finished layout, in um.

=====  ============  ============  =====
Layer  Global route  Final         Ratio
=====  ============  ============  =====
M2     18,469.4      22,367.7      0.826
M3     38,540.8      35,202.8      1.095
M4     33,661.4      29,951.8      1.124
M5     25,797.7      29,238.6      0.882
M6     34,096.3      35,122.2      0.971
Total  150,565.6     151,883.1     0.991
=====  ============  ============  =====

Net capacitance was compared net by net with sign-off's typical
extraction (``TT.spef``). Clock leaf nets are the ``clknet_leaf_*``
nets, the other clock nets ``clk`` and the remaining ``clknet_*`` nets.
Each cell gives the nets found in both files, the median of the
per-net ratios and the ratio of the totals.

===============  ======================  ======================  ======================
Source           Clock leaf              Clock other             Signal
===============  ======================  ======================  ======================
Placement        none (no tree)          none (no tree)          17,220, 1.083, 0.925
Global route     159, 1.303, 1.298       45, 1.317, 1.329        18,876, 1.221, 1.122
Router's SPEF    159, 1.177, 1.170       45, 1.072, 1.045        18,876, 1.157, 1.079
===============  ======================  ======================  ======================

The router's leaf nets carry 17% more capacitance than sign-off's, as
run base-02 found on the tile (16.6%). The global route's estimate adds
another 11% on the leaves and 4% on the signal nets.

Setup at the slow corner
========================

Sign-off's slack reports are not in its power run, so the setup slack
of the global route's estimate was compared with that of the router's
SPEF only. Both sessions read the slow corner's Liberty and the
partition's constraints. The ten worst endpoints of global route are
the partition's ``psum_out`` ports, and all met by 6 ps or more at
finish.

====================  ============  ======  ======
Endpoint              Global route  Finish  Change
====================  ============  ======  ======
``psum_out[157]``     -0.9          +7.6    +8.5
``psum_out[319]``     -0.4          +7.4    +7.8
``psum_out[110]``     +0.3          +8.1    +7.8
``psum_out[95]``      +0.7          +6.4    +5.7
``psum_out[201]``     +0.8          +10.5   +9.7
``psum_out[150]``     +0.8          +7.9    +7.1
``psum_out[284]``     +1.1          +12.6   +11.5
``psum_out[255]``     +1.4          +10.8   +9.4
``psum_out[323]``     +1.5          +8.6    +7.1
``psum_out[101]``     +1.5          +12.7   +11.2
====================  ============  ======  ======

The worst endpoint of finish is ``psum_out[152]`` at +6.1 ps (+4.8 ps at
global route). Routing and the hold trim lie between the two stages,
so the change is not the estimate's error alone.

The router's play of the workload
=================================

The layout steps of the low-power base price power with a second
method, which the router has: the testbench's workload on the RTL writes
the ports of ``u_part_w0`` as VCD (``make workload-vcd``), and the
router plays it on the stage's netlist from 64 starts of the registers
(``make part-workload-power``, with ``flow/lgt_part/workload_power.tcl``
at the typical corner, the SRAMs' run-time view and 1.6 mW an SRAM).
The SRAMs' read data have no function in their view, and the play first
moved them at random a tenth of the cycles, which gave their switching
as 0.101 mW against sign-off's 0.396 mW. At 0.4 transitions a cycle it
gives 0.405 mW, and that rate is set on those pins wherever the flow
prices or reports the workload. The figures of base-04, in mW:

===============  ==============  ==============  ==============  ========
Class            Placement       Global route    Finish          Sign-off
===============  ==============  ==============  ==============  ========
Registers        3.934           4.016           4.004           3.966
Combinational    7.254           7.809           7.658           7.508
Clock network    0.346           2.174           2.095           2.060
Macros           14.190          14.234          14.240          14.231
Total            25.724 (-7.4)   28.233 (+1.7)   27.997 (+0.8)   27.765
===============  ==============  ==============  ==============  ========

The two methods agree within 0.03 mW at every stage. Before the read
data's rate was set, the play read 25.197, 27.655 and 27.418 mW.

After: the low-power base
=========================

The same play on the low-power partition (run lp-04, sign-off
26.020 mW) gave 24.437 mW at placement, 26.591 mW at global route
(+2.2%) and 26.261 mW at finish (+0.9%), with its read data at 0.4
transitions a cycle. The flow thus reads the new base as it read
base-04, a little high at global route and within 1% at finish, and
its cut of 1.64 mW at global route (28.233 to 26.591 mW) is within
0.1 mW of sign-off's 1.745 mW.

The worst setup ends disagree more than before. Base-04's partition
read +6.1 ps in the flow's own timer at finish and +16.9 ps at
sign-off; the low-power partition reads -6.2 ps in the flow
(``psum_out[259]``, a through sum) and +16.1 ps at sign-off. The
flow's timer takes the port budgets from the clock arrival at the
reference register that the constraints name, derated late at the
launch and early at the capture over the whole tree, with no common-path
credit, so the gap grows with the insertion delay: the low-power tree
reaches its registers up to 243 ps after the port, against 193 ps. The
same session on sign-off's own slow-corner parasitics read -6.6 ps, so
the gap is not the extraction. Flat timing of both levels, which times
the real clock paths, is the judge of these paths.

Checks and run times
====================

The power script fails when its activity file is missing, when the file
annotates under 90% of the pins, and when the file holds no instance of
the given scope. The cell models fail on a cell that no Liberty file
holds. ``make stage-power-part-fault`` ran all four cases on finish,
and each failed with its message::

  ERROR: stage_power: no activity file build/grade-1g6/lgt_part/reports/power_fault/none.saif
  ERROR: stage_power: activity annotates 51.6 % of the pins, under 90 %
  [ERROR STA-0169] ... the file has no instance lgt_tile_tb/dut/u_part_x9
  liberty_models: not in the Liberty files: INVx9_ASAP7_75t_R

Each stage took 36 to 53 s to simulate (netlist, models, compile and
run) and 2 to 7 s for power, with four threads.

Not checked
===========

The tile level was not measured, so there is no ``stage-power-tile``.
The stages between placement and finish other than global route (tree,
route, trim) were not measured. The zero-delay cell models were not
compared with the kit's Verilog models. The bench passing on each
netlist is the only evidence that they behave alike. The 1.5 GHz grade
and the low-power grade were not run. The activity covers the whole
test, reset and the first 109 edges included. Only sign-off's power
figures, instance file and typical extraction were read from its run,
and its slack at the slow corner was not available.
