.. ----------------------------------------------------------------------
.. lp-01-breakdown.rst    Power of the 1.3 base by class and unit
.. ----------------------------------------------------------------------

==================================================
Run lp-01: power of the 1.3 base by class and unit
==================================================

The 1.3 base was rebuilt from commit 62203b1 in an empty build folder, and
its layouts came out byte for byte those of run base-04 (partition GDS
``25b60deb``, tile GDS ``1a70091c``). The sign-off command's power check
was run alone on each level, each with its own output folder
(``signoff run signoff/lgt_part_1g6.toml --only power --out ...``, and
the same for ``lgt_tile_1g6``). It gave 27.765 mW for the partition, the
figure of base-04, and 12.865 mW for the top's own cells: the tile's run
found no whole partition run beside it, so its report counts the
partitions at nothing. With each partition at 27.765 mW the tile takes
234.98 mW, base-04's figure.

``make power-breakdown`` (``scripts/power_breakdown.py``) then summed
sign-off's per-instance report by class and by unit. A named instance
takes its unit from its name, and a synthesized or repair cell takes the
unit of the registers, memories and ports that its outputs reach. The
class sums agree with sign-off's figures within 0.005 mW. The fault run
(``make power-breakdown-fault``) drops 200 instances from the report,
and the script fails on the total.

Partition
=========

The script's report on the partition is below (mW).

::

   level part: 27.765 mW in all, 12.800 mW of it the assumed figures of macros and blocks, 14.965 mW beyond
   
   class                   internal  switching   leakage     total   mW
   clock network              0.833      1.222     0.008     2.063
   registers                  3.340      0.617     0.009     3.966
   combinational              3.471      3.983     0.051     7.505
   macros                     0.003      0.396     1.031     1.431
   assumed macro power                                      12.800
   
   sign-off's classes: clock 2.060, sequential 3.966, combinational 7.508, macro 14.231
   
   unit                                  cells    clock     regs     comb    macro     leak    total   share
   port buffers                           1523    0.000    0.000    3.731    0.000    0.036    3.731   24.9%
   builder lanes                          9764    0.025    1.179    1.607    0.000    0.017    2.812   18.8%
   lookup engines                         2301    0.031    1.800    0.890    0.000    0.003    2.721   18.2%
   clock tree                              294    2.003    0.000    0.000    0.000    0.008    2.003   13.4%
   SRAMs (view)                            892    0.000    0.000    0.348    1.431    1.031    1.778   11.9%
   partition adder tree                   1088    0.004    0.283    0.837    0.000    0.003    1.124    7.5%
   activation and build staging            558    0.000    0.469    0.051    0.000    0.001    0.520    3.5%
   code and row staging                    133    0.000    0.203    0.035    0.000    0.000    0.238    1.6%
   spares                                  170    0.000    0.032    0.000    0.000    0.000    0.032    0.2%
   scan ports                                8    0.000    0.000    0.007    0.000    0.000    0.007    0.0%
   
   cells that repair added, across the units above:
     hold            813 cells     0.173 mW
     load_slew         3 cells     0.008 mW
     max_length      263 cells     0.217 mW
     rebuffer        724 cells     0.432 mW
     remap           173 cells     0.073 mW

The port buffers are the largest unit: 1,400 SLVT BUFx8 take 1.994 mW
internal and 1.623 mW switching. Output buffers take about 1.8 mW of it
(through code 0.49, through sums 0.80, own sums 0.27, activations
0.25 mW) and the through bits' input buffers about 1.7 mW. The 83 leaf
buffers of the tree, all BUFx12f, take 1.125 mW of the tree's 2.06 mW.
The SRAMs' own view gives 1.031 mW of leakage and 0.396 mW of switching
on their read data, and the cells that drive their pins 0.348 mW.

Top
===

The script's report on the top's own cells is below (mW). The tile's
figure adds the eight partitions at 27.765 mW each.

::

   level tile: 234.984 mW in all, 222.119 mW of it assumed for the macros, 12.865 mW beyond
   the report's 12.865 mW leaves the assumed macro power out; it is added here
   
   class                   internal  switching   leakage     total   mW
   clock network              0.981      1.377     0.010     2.368
   registers                  5.674      0.945     0.011     6.630
   combinational              1.943      1.915     0.009     3.867
   macros                     0.000      0.000     0.000     0.000
   assumed macro power                                     222.119
   
   sign-off's classes: clock 2.366, sequential 6.630, combinational 3.868, macro 0.000
   
   unit                                  cells    clock     regs     comb    macro     leak    total   share
   top reduction                          2679    0.012    2.742    1.039    0.000    0.005    3.793   29.5%
   clock tree                              299    2.332    0.000    0.000    0.000    0.009    2.332   18.1%
   code input and distribution            2339    0.004    1.602    0.710    0.000    0.004    2.316   18.0%
   output queue                           4643    0.017    1.186    0.696    0.000    0.007    1.898   14.8%
   port buffers                           1342    0.000    0.000    0.756    0.000    0.001    0.756    5.9%
   activation input and distribution      1650    0.002    0.463    0.257    0.000    0.001    0.722    5.6%
   sequencer                               975    0.000    0.349    0.023    0.000    0.002    0.372    2.9%
   partitions                              950    0.000    0.000    0.358    0.000    0.000    0.358    2.8%
   register file                           530    0.001    0.212    0.025    0.000    0.001    0.238    1.8%
   spares                                  324    0.000    0.053    0.004    0.000    0.000    0.057    0.4%
   resets and synchronizers                 26    0.000    0.023    0.000    0.000    0.000    0.023    0.2%
   ties                                     28    0.000    0.000    0.000    0.000    0.000    0.000    0.0%

Registers take half of the top: the reduction's registers (2.742 mW),
the code input's (1.602 mW) and the output queue's (1.186 mW). The
4,491 hold pads take 1.075 mW, spread over the units that they feed.

Not run
=======

The breakdown reads sign-off's typical corner only. Glitch power is not
in sign-off's figure, and so not here.
