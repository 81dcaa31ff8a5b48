.. ----------------------------------------------------------------------
.. lp-03-recovery.rst    Partition power recovery runs
.. ----------------------------------------------------------------------

===========================================
Run lp-03: power recovery of the partition
===========================================

Each run below laid the partition out again as the low-power base
(``make GRADE=1g6_lp part-finish``, four threads) from the settings
named, and was then judged by sign-off's power and slack checks alone
(``signoff run signoff/lgt_part_1g6_lp.toml --only power,slack``, each
with its own output folder). Power is at the typical corner on the
locked workload, with the eight SRAMs at 1.6 mW each; setup and hold are
sign-off's worst slacks over both modes and corners. The flow's figure
is the router's play of the workload's port VCD on the finished layout
(``make part-workload-power``). Each run keeps the settings of the run
that it names as its start unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 10 10 10

   * - Run
     - Settings
     - Power (mW)
     - Flow (mW)
     - Clock (mW)
     - Setup (ps)
     - Hold (ps)
   * - base
     - release 1.3 (run base-04)
     - 27.765
     - 27.418
     - 2.060
     - +16.9
     - +10.2
   * - a
     - sink clusters of 32 and 24 um; power recovery at global route
       between setup and hold repair, down to 6 ps
     - 27.793
     - \-
     - 2.092
     - +17.2
     - +11.4
   * - b
     - a, with every output's port buffer BUFx4f
     - 27.202
     - \-
     - 2.193
     - +17.3
     - +9.6
   * - c
     - b without a's two changes; placement, the tree and global
       route price the workload's power at 3% of area for 1%
     - 27.157
     - 26.606
     - 1.974
     - +14.7
     - +11.3
   * - f
     - c, with the registered inputs' buffers BUFx4f, the through
       inputs' BUFx6f and no BUFx12f leaves in the tree
     - 26.538
     - 26.201
     - 1.844
     - +14.9
     - +9.8
   * - g
     - f, pricing at the tree and global route only
     - 26.802
     - 26.493
     - 2.058
     - +17.2
     - +11.7
   * - h
     - f, no pricing
     - 26.941
     - 26.632
     - 2.057
     - +15.5
     - +11.9
   * - i
     - f, with BUFx2 on the outputs that no through bit passes (own
       sums, activations, build control)
     - 26.636
     - \-
     - 1.965
     - +23.4
     - +10.3
   * - j
     - i, with BUFx4f on the through inputs
     - 26.523
     - \-
     - 2.032
     - +16.7
     - +11.2
   * - l
     - f, with the memories' read data at 0.4 transitions a cycle in
       the flow's play (run lp-02)
     - 26.716
     - \-
     - 1.868
     - +18.3
     - +7.7
   * - m
     - l, with a setup target of 4 ps at global route
     - 26.737
     - \-
     - 1.867
     - +13.7
     - +6.9
   * - k
     - l, with every port buffer in LVT (through inputs BUFx6f) and the
       tree in LVT
     - 26.290
     - \-
     - 1.764
     - +16.8
     - +11.0
   * - o
     - k, with LVT BUFx4f on the through inputs
     - 26.214
     - \-
     - 1.776
     - +8.3
     - +10.7
   * - p
     - o, with the tree in SLVT
     - 26.154
     - \-
     - 1.823
     - +18.4
     - +10.3
   * - n
     - o, with an LVT BUFx8 at the root and the gated branches' roots
     - 26.019
     - \-
     - 1.731
     - +16.1
     - +11.4

Runs a and b show that the router's power recovery between setup and
hold repair changed no cell: it refuses while any end misses the
stage's margin, and the through sums read a few ps under it at global
route. The output buffers' BUFx4f gave 0.59 mW. Pricing the workload's
power gave 0.40 mW (h against f), most of it at placement (g against f),
where it lines the registers up by their clock leaves. The runs that
differ in a setting that does not touch the memories' neighbourhood
(f, l and m) scatter by up to 0.2 mW, mostly on the lookup engines and
the read data, so a single pair of runs decides nothing below that.
LVT on every port buffer and in the tree gave 0.43 mW (l against k), and
the LVT BUFx8 at the root and the gated branches' roots 0.20 mW (o
against n). Weaker output drivers than BUFx4f gave nothing (i and j).

Run n's settings are those of the low-power base. Its tree is about
50 ps longer than release 1.3's (worst clock arrival 243 ps against
193 ps at the slow corner), which the partition's views give to the top.

Not run
=======

No run was repeated with another placement seed, so the scatter is
judged from runs that differ only slightly. The flow's figure was read
only for runs c to h.
