# Pibgorn-LGT

Pibgorn-LGT is the ternary-weight lookup-table GEMM tile of an LLM
inference accelerator, in ASAP7. Weights are packed four to a 7-bit code.
For every group of four INT8 activations the tile builds a table of signed
sums for six tokens, and 64 lookup engines reduce a 256-element row to six
saturated 16-bit partial sums, one row a cycle. The tile has two levels:
eight hardened partitions (`lgt_part`, eight engines and eight 128x64
SRAMs each, 64 SRAMs in all) in one row around a centre top (`lgt_tile`)
with the sequencer, the top reduction, the output queue and an AHB-Lite
register file. `clk` runs at 1.6 GHz in the tape-out base and at 1.5 GHz
in release 1.1.1, at the slow corner (SS, 0.63 V, 100 C). The tile is sized
for about 310,000 placed cells.

![Routed tile of release 1.5](doc/images/release-1.5.png)

Release 1.5 with its spare sets and the spares that metal revision 2 uses (`make GRADE=1g6_lp release-picture`, run release-1.5).

The specifications, bus plan, budgets, design review, verification report,
integration notes and release notes are in [doc/](doc), and the runs that
decided something in the [run table](runs/index.rst).

## 1. Releases and results

Release 1.5 is the low-power 1.6 GHz tape-out base (grade `1g6_lp`) with
metal revision 2, ERROR.RO_WRITE, on its tile. Release 1.1.1 is the
1.5 GHz grade, the routed top of release 1.0 with one ECO. Both keep the
error reports of the rows delivered before a core reset (Interface
Specification, section 8), which releases 1.4 and 1.1 could lose. They
supersede releases 1.4 and 1.1.

The targets are listed below against the measured figures, all from run
release-1.5 at commit 4923e1d. Slacks are taken with 5% OCV.

| Target | Limit | Release 1.5 | Release 1.1.1 |
|---|---|---|---|
| Setup slack, slow corner | at least 0 at 625 ps (1.5) and 666.7 ps (1.1.1) | +16.1 ps partition, +19.8 ps top and revision | +10.5 ps partition, +12.0 ps top |
| Hold slack, fast corner | at least 0 | +11.4 ps partition, +8.7 ps top and revision | +7.5 ps partition, +7.6 ps top |
| Power, typical corner, locked workload | at most 26.26 mW a partition and 221.7 mW a tile, 1.6 mW assumed a SRAM | 26.02 mW a partition, 221.05 mW a tile | no limit, 26.1 mW and 220.9 mW at 1.5 mW a SRAM |
| Static IR drop, worst rail | at most 1% partition, 2% top | 0.593%, 1.716% | 0.94%, 1.91% (top at the assumed bumps) |
| SLVT share of cells | at most 32% | 12.0% partition, 6.2% top | 16.9% partition, 5.8% top |
| Weight-code beat to partial-sum beat | at most 13 cycles | 8 | 8 |
| Rows a 1,000 cycles, sets of 96 | at least 1000 | 1000 | 1000 |
| Rebuild after its first activation beat | at most 96 cycles | 80 | 80 |
| Spares, share of cells | about 1% partition, 2% top | 168 a partition (1.01%), 310 top (1.96%); 19 used by revision 2 | none |
| Cells as placed | about 310,000 | 148,647 (16,599 a partition, 15,855 top) | 152,078 |

The cell count stays below the target because `ENGINES` is at its largest
value and no logic is added to reach a size (Tile Specification, section
10). Power and drop are estimates on the kit's SRAM views.

## 2. Closed and open

The state of release 1.5 is listed first.

* `lgt_part_1g6_lp`, `lgt_tile_1g6_lp` and `lgt_tile_1g6_lp-metal`:
  SIGNOFF PASS, with `--release` for `lgt_part_1g6_lp` and
  `lgt_tile_1g6_lp-metal` in a clean clone (run release-1.5). The
  partition is release 1.4's, byte for byte; the top was laid out again
  for the change (run lp-06).
* Own checks with their fault runs pass: flat timing, scan shift,
  floorplan and bus plan, reset simulation, the core-reset sweeps,
  equivalence, spares, power breakdown and the flow gates, the
  partition's under a pending row.
* Open: the partition's flow gate reads -6.2 ps at `psum_out[259]`. The
  flow's own timer gives the through sums no common-path credit on the
  port budgets' reference clock path, where sign-off reads +16.1 ps (run
  lp-02). `signoff/pending` lists it as `flow_setup_lgt_part_1g6_lp`, and
  the gate fails if it reads worse. Not every DRC window is drawn (61 of
  the partition's 70 in 9 runs of release 1.4, the tile's by its sign-off
  runs alone), none with a judged marker. `hresetn` into the RO_WRITE flop
  keeps +9.0 ps of hold, under the flow's 10-ps margin. The gate of `act_q` and
  `bld_q` (up to 3 mW a tile), SRAM pin activity and top clock gates are
  not taken (Tile Specification, section 15.6).
* CI takes 40.2 minutes against its aim of 30 (run release-1.5).
* From release 1.3: the flow's extraction gives clock leaf nets about
  17% more capacitance than sign-off's, and the configurations list no
  spare allowance, since sign-off refuses one that matches nothing.

Release 1.1.1 is closed: SIGNOFF PASS with `--release` of `lgt_part` and
`lgt_tile-saturated`, the own checks with their fault runs, and the
hand-off set read back within 2 ps of sign-off (run release-1.5). The
items below are open in both releases.

* A core reset's effect on the snapshot acknowledge is seen by the bench
  only at 1.6 GHz, where `clk` and `hclk` are not in an exact 2:3 ratio
  (Verification Report, section 8).
* In shift, the open timer disables the clock gate's rising arc once a
  sibling arc's condition holds, so the shift constraints hold `scan_en`
  at its loads. `make handoff-timer-case` fails while this is so.
* Mutant T107 is caught only on the RTL by a bench deposit. The mutant
  draw placed none in the ECO's logic, and hand-made faults stand in.
* The top's drop is judged at an assumed bump plan (Integration Notes,
  section 5), and SRAM power and timing rest on the kit's abstract views.
* DRC markers of the rules that stock blocks also break are not judged.
* The equivalence proofs hold `scan_en` low, so scan paths and the
  clock-domain crossings are outside them. The scan nets in the clock
  strip are not checked by a script.

## 3. Building and testing

The flow needs synthesis, the router, the simulator and equivalence
checking, the project's sign-off command `signoff` (only its SIGNOFF PASS
signs a level off), Python 3 with KLayout's module, GNU make, patch,
tclsh and the ASAP7 kit under `/opt/orfs/flow/platforms/asap7`. Every
generated file goes to `build/`, which is never committed. A grade builds
with `GRADE=1g6_lp` on any target of the flow, in `build/grade-1g6_lp`.

The main commands are listed below.

| Command | Does |
|---|---|
| `make ci` | The test command that `.ci/run` calls. For release 1.1.1: the model and bench runs, the sign-off command's RTL, coverage and mutant checks, both levels and the ECO tile to GDS, and the own checks with their fault runs. For release 1.5: the base and its metal revision to GDS, their early sign-off, equivalence, LEF pin and spare checks, the flow gates, floorplan and bus-plan checks, scan shift, the core-reset sweeps and flat timing (the last on the flow's own parasitics), each with its fault run. Its aim is 30 minutes; a clean clone of 422deb2 passed its 69 steps with an empty HOME in 40.2 minutes, alone on the machine, 12.5 of them in the sign-off command's RTL, coverage and mutant checks beside the low-power layout. |
| `make signoff` | From a clean build, releases 1.5 and 1.1.1 side by side: every level to GDS, the sign-off runs, both hand-off sets with their read-back, and the own checks with their fault runs. |
| `make GRADE=1g6_lp part-finish part-abstract tile-finish metal` | Release 1.5's partition, base tile and metal revision. |
| `make GRADE=1g6_lp handoff handoff-check` | Release 1.5's hand-off set and its read-back against sign-off. |
| `make part-finish part-abstract tile-finish eco-tile` | Release 1.1.1: the partition, the release 1.0 top and the ECO on it. |
| `signoff run signoff/lgt_part_1g6_lp.toml` | Sign-off of one level (also `lgt_tile_1g6_lp.toml` and `lgt_tile_1g6_lp_metal.toml`, and `lgt_part.toml` and `lgt_tile_saturated.toml` for release 1.1.1). `--release` applies the release bars. |
| `make GRADE=1g6_lp release-picture` | The picture above. |

The superseded releases rebuild from their own commits in a clean clone:
releases 1.4 and 1.1 with `git checkout e609001` and `make signoff` (run
release-1.4), release 1.3 with `git checkout b958794` and `make
signoff-1g6` (run release-1.3).

## 4. Tools

[tools/README.rst](tools/README.rst) gives the version of each tool and
the tool that runs each step of the flow.
