# Pibgorn-LGT

Pibgorn-LGT is the ternary-weight lookup-table GEMM tile of an LLM
inference accelerator, in ASAP7 at 1.5 GHz (SS, 0.63 V, 100 C). Weights
are ternary and packed four to a 7-bit code; for every group of four INT8
activations the tile builds a 41-entry table of signed sums for six tokens,
and 64 lookup engines read their tables by code, negate by the sign and
reduce a 256-element row to six saturated 16-bit partial sums, one row a
cycle. The tile is eight identical hardened partitions (`lgt_part`, eight
engines and eight two-port 128x64 SRAMs each) in one row around a centre
top level (`lgt_tile`) that holds the weight-code distribution, the
activation split, the top reduction, the output queue, the sequencer and
an AHB-Lite register file on its own clock.

![Partition layout](doc/images/layout.png)

The specification is in [doc/](doc): the plan with floorplan and clocking
(`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the bus
plan, the partition port budgets and the review table.

## Status

Not signed off. Figures are from commit `bafc46a`, runs named in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.5 GHz (666.7 ps) | partition: setup +6.6 ps, hold +5.5 ps at sign-off | part-03 |
| Rows per 1,000 cycles, sets of 96 | at least 1000 | 1000 (RTL bench) | part-03 |
| Weight-code beat to partial-sum beat | at most 13 cycles | 8 (RTL bench) | part-03 |
| Rebuild after its first activation beat | at most 96 cycles | 79 (by design, see the plan, section 5) | - |
| SLVT share of cells | at most 32% | partition 16.0% | part-02 |
| Static IR drop, partition | at most 1% | 1.08% VDD, 1.20% VSS (estimate) | part-03 |
| Partition utilization at the start | 63% | 63.2% | part-02 |
| Outline aspect | 6:1 | partition 68.04 x 97.2 um | part-02 |

Closed and open:

| Item | State |
|---|---|
| RTL, model, testbench (ten runs) | all runs pass on the RTL and on both netlists of the partition |
| Partition: function, logic, timing, layout and deck checks | all pass except IR drop |
| Partition IR drop | open, listed in `signoff/pending` |
| Top level | routed to GDS (setup +24.6 ps, hold +9.2 ps, DRC 0 in the flow); sign-off not run; the partition LEF obstruction reaches past its outline at the north pins; flow gates find 77 unconstrained ends |
| Flat timing | own script: setup +8.8 ps, hold +9.2 ps across both levels |

## Building

The flow needs the machine's tools: synthesis, the router and the
simulator named in [tools/README.rst](tools/README.rst), the `signoff`
command (the project's sign-off), Python 3 with KLayout's module, GNU make
and the ASAP7 kit under `/opt/orfs/flow/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, benches, the sign-off RTL checks of both levels, the flow at full size and the project's own checks |
| `make part-finish part-abstract` | the partition to GDS and its abstract |
| `make tile-place` | the top level through placement |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks |

`build/` holds every generated file and is never committed.
