# Pibgorn-LGT

Pibgorn-LGT is the ternary-weight lookup-table GEMM tile of an LLM
inference accelerator, in ASAP7 at 1.5 GHz (SS, 0.63 V, 100 C). Weights
are ternary and packed four to a 7-bit code. For every group of four INT8
activations the tile builds a 41-entry table of signed sums for six tokens,
and 64 lookup engines read their tables by code, negate by the sign and
reduce a 256-element row to six saturated 16-bit partial sums, one row a
cycle. The tile is eight identical hardened partitions (`lgt_part`, eight
engines and eight two-port 128x64 SRAMs each) in one row around a centre
top level (`lgt_tile`) that holds the weight-code distribution, the
activation split, the top reduction, the output queue, the sequencer and
an AHB-Lite register file on its own clock.

![Routed tile, 617.22 x 102.87 um](doc/images/layout.png)

The routed tile (`make tile-picture`, commit `edac014`): eight partitions
under the M8 and M9 supply mesh, and the centre slab between them.

The documents are in [doc/](doc): the specification with floorplan,
clocking and RTL freeze (`plan.rst`), the ports and registers
(`interface.rst`), the bus plan, the partition port budgets, the review
table, the verification report and the integration notes for the chip
(`integration.rst`). Runs that decided something are recorded in
[runs/](runs/index.rst).

## Status

Both levels are signed off: the `signoff` command gives SIGNOFF PASS for
`lgt_part` and for `lgt_tile` on the layouts that commit `edac014`
builds, and `signoff/pending` is empty. The RTL is frozen at `6ff7b5c`
(Tile Specification, section 12). The figures below come from those
sign-off runs (part-06, tile-03) unless the run column names another;
runs are described in [runs/](runs/index.rst), and short excerpts of the
sign-off reports are in [runs/signoff/](runs/signoff). A clean clone of
commit `a8a8ee5` rebuilt both levels' DEF and GDS byte for byte equal to
the signed-off ones, and its `make ci` passed all 30 steps in 16 minutes
on 15 cores.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.5 GHz (666.7 ps) | setup +17.1 ps tile, +10.5 ps partition; hold +8.8 ps tile, +7.5 ps partition | tile-03, part-06 |
| Flat timing across both levels (own script) | no negative slack | setup +5.3 ps, hold +7.9 ps between registers, both modes | tile-03 |
| Rows per 1,000 cycles, sets of 96 | at least 1000 | 1000 | tile-03 |
| Weight-code beat to partial-sum beat | at most 13 cycles | 8 | tile-03 |
| Rebuild after its first activation beat | at most 96 cycles | 79 (by design, Tile Specification, section 5) | - |
| Static IR drop, partition | at most 1% | 0.94% VDD, 0.80% VSS | part-06 |
| Static IR drop, top at the assumed bumps | at most 2% | 1.61% VDD, 1.91% VSS | tile-03 |
| Power, workload at the typical corner | - | 220.4 mW (26.1 mW a partition, SRAMs at 1.5 mW each) | tile-03 |
| SLVT share of cells | at most 32% | 16.9% partition, 4.8% top | part-04, tile-03 (flow gates) |
| Utilization at the start | 63% | partition 63.2%; routed 74.8% | part-02, part-04 |
| Outline and aspect | 6:1 | 617.22 x 102.87 um; partition 68.04 x 97.2 um | tile-03 |
| Line and branch coverage | at least 90% | 100% and 100% | tile-03 |
| Mutants caught, all and control | at least 85% and 70% | 96.7% and 85.0% at each level | tile-03, part-06 |

Closed and open:

| Item | State |
|---|---|
| RTL, model, testbench (ten runs) | closed; all runs pass on the RTL and on the synthesized and final netlists of both levels; RTL frozen |
| Partition to GDS and sign-off | closed (SIGNOFF PASS) |
| Top to GDS and sign-off | closed (SIGNOFF PASS) |
| Equivalence of final netlists with the RTL (own proof) | closed at both levels, with `scan_en` held low; scan paths and the clock-domain crossings are outside the proof |
| Scan | 40 chains flushed end to end at gate level; all 64 SRAMs' enables stay low in shift |
| Surviving mutants | open: ten survivors (four a level plus two set aside) cannot be told apart at the ports; each is listed with the test that would catch it in the Verification Report, section 5 |
| Supply drop at the chip's bumps | open for the chip: judged only at the assumed bump plan of the Integration Notes, section 5 |
| Bus plan conformance | closed by the floorplan check at both levels: pin slots, facing pairs, two repeaters a through bit with hops of at most 60 um (worst 59.2 um), stations on every bus path, empty channels; the channel wire routes and the clock strip are not checked by a script |
| DRC | the sign-off deck ran on sampled windows and does not judge the rules that stock blocks also break |
| Flat timing of port paths | shown but not judged by the own script, since its port reference differs from the top's; the top's sign-off judges them |

## Building

The flow needs the machine's tools: synthesis, the router, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD for the layout pictures, Python 3 with KLayout's module,
GNU make, tclsh and the ASAP7 kit under `/opt/orfs/flow/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, benches, the sign-off command's RTL, bench, coverage and mutant checks at both levels, both levels to GDS, flow gates, floorplan, scan shift, equivalence and flat-timing checks with their fault runs, and the hand-off views |
| `make part-finish part-abstract` | the partition to GDS and its views |
| `make tile-finish tile-power` | the top to GDS and its drop estimate |
| `make handoff` | GDS, LEF, Liberty, netlist, DEF, SPEF and constraints of both levels in `build/handoff` |
| `make signoff` | every level from a clean build to GDS, then the sign-off command at both levels and the own checks |

`build/` holds every generated file and is never committed.
