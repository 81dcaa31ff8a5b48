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

![Floorplan of the routed tile, 617.22 x 102.87 um](doc/images/lgt_tile_floorplan.png)

The routed tile by unit (`make floorplan-pictures`, layouts of commit
`5793837`, runs part-07 and tile-05): the eight partitions with their
SRAMs and pins, the channels and the clock strip, and below them the
centre slab enlarged, with the top's cells coloured by unit. The power
grid and the fillers are left out; the routed die with its supply mesh is
in [doc/images/layout.png](doc/images/layout.png) (`make tile-picture`).

The documents are in [doc/](doc): the specification with floorplan,
clocking and RTL freeze (`plan.rst`), the ports and registers
(`interface.rst`), the bus plan, the partition port budgets, the review
table, the verification report and the integration notes for the chip
(`integration.rst`). Runs that decided something are recorded in
[runs/](runs/index.rst).

## Status

Version 1.0 ([release note](doc/release-1.0.rst)): the release run of
commit `8523e99` (run release-1.0), from a clean clone with an empty build
folder, gave SIGNOFF PASS at both levels with `--release`, after
`make signoff` passed all its steps. A clean clone of commit `0b1e038`
passed `make ci` (34 steps, 15 minutes on 15 cores with nothing else
running, empty HOME), the test command named below.

Both levels are signed off: the `signoff` command gives SIGNOFF PASS for
`lgt_part` (28 checks) and `lgt_tile` (29 checks) on the layouts that
commit `a6eebbf` builds, with the outline goals judged, and
`signoff/pending` is empty. The RTL is frozen at `6ff7b5c` (Tile
Specification, section 12). The figures below come from those sign-off
runs (part-07, tile-05) unless the run column names another; runs are
described in [runs/](runs/index.rst), and short excerpts of the sign-off
reports are in [runs/signoff/](runs/signoff).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.5 GHz (666.7 ps) | setup +10.6 ps tile, +10.5 ps partition; hold +7.8 ps tile, +7.5 ps partition | tile-05, part-07 |
| Flat timing across both levels (own script) | no negative slack in any class | setup +5.3 ps between registers and +7.9 ps at the ports; hold +7.9 ps; every class, both modes | flat-01 |
| Rows per 1,000 cycles, sets of 96 | at least 1000 | 1000 | tile-05 |
| Weight-code beat to partial-sum beat | at most 13 cycles | 8 | tile-05 |
| Rebuild after its first activation beat | at most 96 cycles | 79 (by design, Tile Specification, section 5) | - |
| Size, cells as placed, 64 SRAMs | about 310,000 | 151,879: 17,146 in each of the eight partitions and 14,711 in the top, with 64 SRAMs; below the target because `ENGINES` is at its largest value and no logic is added to reach a size (Tile Specification, section 10) | part-07, tile-05 |
| Outline | 6,614 um2 partition, 63,494 um2 tile | 68.04 x 97.2 um (6,613.5 um2); 617.22 x 102.87 um (63,493.4 um2), aspect 6:1 | part-07, tile-05 |
| Static IR drop, partition | at most 1% | 0.94% VDD, 0.80% VSS | part-07 |
| Static IR drop, top at the assumed bumps | at most 2% | 1.61% VDD, 1.91% VSS (estimate: assumed bumps) | tile-05 |
| Power, workload at the typical corner | - | 220.7 mW (26.1 mW a partition, SRAMs at 1.5 mW each; estimate: SRAM views) | tile-05 |
| SLVT share of cells | at most 32% | 16.9% partition, 5.5% top | part-04, tile-04 (flow gates) |
| Utilization at the start | 63% | partition 63.2%; routed 74.8% | part-02, part-04 |
| Line and branch coverage | at least 90% | 100% and 100% | tile-05 |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% at each level with the extra bench; at the release, main bench alone, 96.7% and 85.0% at each level | part-07, tile-05, release-1.0 |

Closed and open:

| Item | State |
|---|---|
| RTL, model, testbench (eleven runs and an extra bench) | closed; all runs pass on the RTL and on the synthesized and final netlists of both levels; RTL frozen |
| Partition to GDS and sign-off | closed (SIGNOFF PASS, outline goal judged) |
| Top to GDS and sign-off | closed (SIGNOFF PASS, outline goal judged) |
| Flat timing of both levels (own script) | closed: every class judged against the top's own port reference, both modes, slow and fast (run flat-01) |
| Equivalence of final netlists with the RTL (own proof) | closed at both levels, with `scan_en` held low; scan paths and the clock-domain crossings are outside the proof |
| Scan | 40 chains flushed end to end at gate level; all 64 SRAMs' enables stay low in shift |
| Surviving mutants | T107 open: the ROWS carry into bit 25 is caught by a bench deposit on the RTL, which the flattened mutant build of the sign-off command cannot hold; P93 proven to change no SRAM write (`make formal-p93`); Verification Report, section 6 |
| Bus plan conformance | closed by the floorplan check at both levels, and on the routed top: straight channel wires, clock trunk and drops in the strip on M6 and M7 with buffers at most 60 um apart; scan nets in the strip not checked by a script |
| DRC | closed at both levels: the sign-off deck checks sampled windows, so further seeds were drawn until every window had been through it. With 25 further seeds every part of the partition was drawn (65 of 70 windows directly, the other five inside the tile's draws over its instances); 73 further seeds drew all 682 of the tile's windows (the last, across the channel between `u_part_e1` and `u_part_e2`, by seed 70). No judged marker in any draw (run drc-01, on the GDS of runs part-07 and tile-05). Markers of the rules that stock blocks also break are not judged |
| Supply drop at the chip's bumps | open for the chip: judged only at the assumed bump plan of the Integration Notes, section 5 |
| Hand-off set | closed: `make handoff` collects both levels' views, numeric constraints, documents and figures; `make handoff-check` reads them back within 2 ps of sign-off (functional mode) |

## Building

The flow needs the machine's tools: synthesis, the router, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD for the layout pictures, Python 3 with KLayout's module,
GNU make, tclsh and the ASAP7 kit under `/opt/orfs/flow/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, benches, the sign-off command's RTL, bench, coverage and mutant checks at both levels, both levels to GDS, flow gates, floorplan, scan shift, equivalence and flat-timing checks with their fault runs, the proof of P93, and the hand-off views |
| `make part-finish part-abstract` | the partition to GDS and its views |
| `make tile-finish tile-power` | the top to GDS and its drop estimate |
| `make handoff` | the hand-off set of both levels in `build/handoff` (after the sign-off runs): GDS, LEF, Liberty a corner, netlist, DEF, sign-off parasitics, constraints a mode and corner, the budgets, bus plan and integration notes, and a figures file |
| `make handoff-check` | reads the hand-off set back in a fresh timer session and compares it with the sign-off reports |
| `make floorplan-pictures` | the floorplan pictures of both levels in `doc/images` |
| `make drc-seeds-part drc-windows-part` (and `-tile`) | further draws of the DRC deck's windows, and the windows covered |
| `make formal-p93` | the proof that mutant P93 changes no SRAM write |
| `make signoff` | every level from a clean build to GDS, then the sign-off command at both levels, the hand-off set with its read-back, and the own checks |

`build/` holds every generated file and is never committed.
