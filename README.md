# Pibgorn-LGT

Pibgorn-LGT is the ternary-weight lookup-table GEMM tile of an LLM
inference accelerator, in ASAP7 at 1.5 GHz (SS, 0.63 V, 100 C), with a
1.6 GHz grade of the same function, outline and pins for the chip's
faster bin. Weights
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

The routed tile of release 1.1 by unit (`make floorplan-pictures`, runs
part-07 and eco-01): the eight partitions with their SRAMs and pins, the
channels and the clock strip, and below them the centre slab enlarged,
with the top's cells coloured by unit. The cells that the ECO of release
1.1 added are magenta (192 cells; the two port buffers that they alone
drive take their colour too, and the three new registers that of their
unit). The power grid and the fillers are left out; the routed die with
its supply mesh is in [doc/images/layout.png](doc/images/layout.png)
(`make eco-picture`), that of the 1.6 GHz grade of release 1.2, with the
same outline and pins, in [doc/images/layout-1g6.png](doc/images/layout-1g6.png)
(`make GRADE=1g6 tile-picture`, run grade-04), and the tile of release
1.3, metal revision 2 on the base with spares, in
[doc/images/layout-1.3.png](doc/images/layout-1.3.png) (`make GRADE=1g6
metal-picture`, run metal-01).

The documents are in [doc/](doc): the specification with floorplan,
clocking and RTL freeze (`plan.rst`), the ports and registers
(`interface.rst`), the bus plan, the partition port budgets, the review
table, the verification report and the integration notes for the chip
(`integration.rst`). Runs that decided something are recorded in
[runs/](runs/index.rst).

## Status

Version 1.3 ([release note](doc/release-1.3.rst)) makes the 1.6 GHz
grade the tape-out base and adds its first metal-only revision. Both
levels of the grade are laid out again with spare cells (1.0% of the
partition's cells, 2.0% of the top's) and signed off (the base), and
metal revision 2 changes the AHB-Lite register file on the base's routed,
filled top with spare cells and wires alone: a write to a read-only
register is refused with the two-cycle ERROR response and sets the new
ERROR.RO_WRITE, and ID reads 0x4C475402 (Tile Specification, section 14;
Interface Specification, section 6). Release 1.3 is the base's partition
with the revision's tile, whose LEF is byte for byte that of releases 1.0
to 1.2. Release 1.3 was built and signed off from a clean clone of
`b958794` with an empty build folder ([run release-1.3](runs/release-1.3.rst)):
`make signoff` passed its 35 steps in 90 minutes, and `signoff run
--release` gave SIGNOFF PASS on `lgt_part_1g6` (28 checks) and
`lgt_tile_1g6-metal` (31 checks); its figures equal those below in every
row, and its layouts those of runs base-04 and metal-01 byte for byte.

Release 1.2 (the grade without spares) is superseded by the base. The
1.6 GHz configurations now sign off the base, so release 1.2 rebuilds
from its own commit: `git checkout 4a98ecd` in a clean clone, then `make
signoff-1g6` ([release note](doc/release-1.2.rst), run release-1.2).

Release 1.1 ([release note](doc/release-1.1.rst); release 1.0's is
[doc/release-1.0.rst](doc/release-1.0.rst)) stays as it is. The frozen
RTL and the release 1.0 and 1.1 flows are unchanged in effect, and `make`
still rebuilds their layouts byte for byte: partition GDS `1a138bae`,
release 1.0 tile GDS `ff8502b3` and the ECO tile of release 1.1
`32b2121b`. Release 1.1 added ERROR.SATURATED as an ECO on the routed
top of release 1.0 (`make eco-tile`, [run eco-01](runs/eco-01-saturated.rst)):
195 cells added, 3 removed, none moved, 438 nets rerouted, with the LEF
of release 1.0. 173 of the 195 cells copy the adders of the six tile sums
into the pending flag's cone instead of tapping the release's own
overflow logic, a known cost of bringing in cones by register name; the
metal revision of release 1.3 taps existing nets, found by structure and
by an equivalence match.

The grade builds with `make GRADE=1g6 <target>` (or `make
grade-<target>`) in `build/grade-1g6`, from the RTL of release 1.1 (the
patches of `eco/saturated` applied to a copy), and the revision from the
patches of `eco/ro_write` applied over those (`make GRADE=1g6 metal`).
Both levels' constraints take the period and the partition budgets from
one table, `constraints/grades.sdc`. The base has its own sign-off
configurations, `signoff/lgt_part_1g6.toml` and
`signoff/lgt_tile_1g6.toml`, and the revision
`signoff/lgt_tile_1g6_metal.toml` (`lgt_tile_1g6-metal`), all on the
locked limits of the grade. `signoff/pending` is empty.

### 1.6 GHz base and metal revision 2 (release 1.3)

The figures come from the release run of commit `b958794` (run
release-1.3: `make signoff`, then `--release` on the base partition and
the revision's tile), which repeated in every row those of the sign-off
runs recorded in `runs/signoff.csv`: the base's (run base-04, layouts of
commit `6fa1b3d`) and the revision's (run metal-01, layout of commit
`d27cedc`, byte for byte the release's). The run column names the run
that first gave each figure. Short excerpts of the sign-off reports are in
[runs/signoff/](runs/signoff), those of the release in
[runs/signoff/release-1.3/](runs/signoff/release-1.3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.6 GHz (625 ps) | setup +24.4 ps top (base and revision), +16.9 ps partition; hold +8.1 ps top, +10.2 ps partition | base-04, metal-01 |
| Flat timing across both levels (own script) | no negative slack in any class | base: setup +11.7 ps and hold +8.1 ps at worst; every class, both modes, slow and fast, every register clocked; revision: setup +11.7 ps and hold +8.1 ps, `hresetn` into the RO_WRITE flop +9.4 ps at the fast corner | base-04, metal-01 |
| Rows per 1,000 cycles, sets of 96 | at least 1000 | 1000 on the RTL and both netlists | base-04, metal-01 |
| Weight-code beat to partial-sum beat | at most 13 cycles | 8 | base-04 |
| Rebuild after its first activation beat | at most 96 cycles | 80 | base-04, metal-01 |
| Spares, share of cells | about 1% partition, about 2% top | 168 (1.00%) a partition, 310 (1.96%) in the top, every register within 23.8 um of a set | base-04 (`make GRADE=1g6 spares`) |
| Metal revision: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most the 35 that the stage lists | 0, 0, 0, 0; 35 | metal-01 |
| Metal revision: layers below the first metal, clock tree, pins, outline | unchanged from the base | unchanged (`frozen`: ports, pins, pin order, outline, placement, base layers, clock tree) | metal-01 |
| Tile pins and outline | those of release 1.1 | the base's and the revision's LEF equal release 1.1's (`make tile-lef-check-1g6`, seen failing on a moved pin) | base-04, metal-01 |
| Static IR drop, partition | at most 1% | 0.595% VDD, 0.518% VSS | base-04 |
| Static IR drop, top at the assumed bumps | at most 2% | 1.715% VDD, 1.832% VSS (estimate: assumed bumps) | base-04 |
| Power, workload at the typical corner | - | 235.0 mW (27.8 mW a partition, SRAMs at 1.6 mW each; estimate: SRAM views) | base-04 |
| SLVT share of cells | at most 32% | 20.9% partition, 7.2% top | base-04 (flow gates) |
| Size, cells as placed | about 310,000 | 149,561: 16,723 in each of the eight partitions and 15,777 in the top, with 64 SRAMs; below the target for the reason given for release 1.1 | base-04 |
| Outline | 6,614 um2 partition, 63,494 um2 tile | 6,613.5 um2 and 63,493.4 um2, those of release 1.1 | base-04 |
| Line and branch coverage | at least 90% | 100% and 100% | base-04, metal-01 |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% at each level with the extra bench; at the release, main bench alone, 96.7% and 85.0% at each level | base-04, metal-01, release-1.3 |

### 1.5 GHz grade (release 1.1)

The figures below come from the release run (release-1.1) unless the run
column names another. The partition is that of release 1.0, so its
figures are those of run part-07, which the release run repeated. Short
excerpts of the sign-off reports are in [runs/signoff/](runs/signoff).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.5 GHz (666.7 ps) | setup +12.5 ps tile, +10.5 ps partition; hold +7.7 ps tile, +7.5 ps partition | release-1.1 (part-07 for the partition) |
| Flat timing across both levels (own script) | no negative slack in any class | setup +5.3 ps and hold +7.9 ps between registers in the functional mode; every class, both modes, every register clocked | release-1.1 (`make flat-timing-eco`) |
| Rows per 1,000 cycles, sets of 96 | at least 1000 | 1000 | release-1.1 |
| Weight-code beat to partial-sum beat | at most 13 cycles | 8 | release-1.1 |
| Rebuild after its first activation beat | at most 96 cycles | 80, from the edge that accepts beat 0 to the edge that accepts the first row of its set (back_to_back run, on the RTL and both netlists) | release-1.1 |
| ERROR.SATURATED set after a saturated row | at most 40 hclk cycles | 3 to 11 hclk cycles over a snapshot round (saturated run) | release-1.1 |
| ECO: cells added, removed, moved; nets rerouted | goals of 195, 3, 0; at most 445 | 195, 3, 0; 438 | eco-01, release-1.1 |
| Size, cells as placed, 64 SRAMs | about 310,000 | 152,071: 17,146 in each of the eight partitions and 14,903 in the top, with 64 SRAMs; below the target because `ENGINES` is at its largest value and no logic is added to reach a size (Tile Specification, section 10) | part-07, eco-01 |
| Outline | 6,614 um2 partition, 63,494 um2 tile | 68.04 x 97.2 um (6,613.5 um2); 617.22 x 102.87 um (63,493.4 um2), aspect 6:1; LEF identical to release 1.0's | part-07, release-1.1 |
| Static IR drop, partition | at most 1% | 0.94% VDD, 0.80% VSS | part-07 |
| Static IR drop, top at the assumed bumps | at most 2% | 1.61% VDD, 1.91% VSS (estimate: assumed bumps) | release-1.1 |
| Power, workload at the typical corner | - | 220.9 mW (26.1 mW a partition, SRAMs at 1.5 mW each; estimate: SRAM views) | release-1.1 |
| SLVT share of cells | at most 32% | 16.9% partition, 5.8% top | part-04, eco-01 (flow gates) |
| Utilization at the start | 63% | partition 63.2%; routed 74.8% | part-02, part-04 |
| Line and branch coverage | at least 90% | 100% and 100% | release-1.1 |
| Mutants caught, all and control | at least 85% and 70% | 100% and 95% with the extra bench (eco-01); at the release, main bench alone, 96.7% and 85.0% at each level | eco-01, release-1.1 |

The release 1.0 figures of the partition stand (run part-07, repeated
by the release run). Those of the release 1.0 top (run tile-05: setup
+10.6 ps, hold +7.8 ps, 220.7 mW, 14,711 cells) describe the tile that
release 1.1 replaces.

Closed and open, for both grades:

| Item | State |
|---|---|
| 1.6 GHz base, both levels | closed: SIGNOFF PASS of `lgt_part_1g6` (28 checks) and `lgt_tile_1g6` (29 checks) with spares, recorded (run base-04), and again from a clean clone (run release-1.3) |
| Release 1.3 | closed: `make signoff` from a clean clone of `b958794` (35 steps, 90 minutes), then `--release` SIGNOFF PASS of `lgt_part_1g6` (28 checks) and `lgt_tile_1g6-metal` (31 checks); layouts byte for byte those of runs base-04 and metal-01 (run release-1.3, [release note](doc/release-1.3.rst)) |
| 1.6 GHz base, own checks | closed: flat timing (both modes, slow and fast, every register clocked), scan shift through all 40 chains with the spare flops, floorplan and bus-plan checks, four-state reset simulation, equivalence of both final netlists with the patched RTL, flow gates with the SLVT share, and the spare figures; each with its fault run (`make own-checks-1g6 own-checks-1g6-fault`) |
| Spares | closed: sets of 21 cells on a grid at both levels, fixed and held from repair, the flops clocked by their region's tree and in its chains; 1.00% of the partition's cells and 1.96% of the top's, measured and checked by `make GRADE=1g6 spares` (seen failing on 13 damaged copies). Sign-off's structure check raises nothing on them and refuses an allowance that matches nothing, so the configurations list none (run base-01) |
| Metal revision 2 (ERROR.RO_WRITE) | closed: specified (Interface Specification, sections 6 and 9), reviewed (Design Review, section 4), patched (`eco/ro_write`), tested by the new `ro_write` run and the changed `ahb` and `saturated` runs on the RTL and both netlists; mapped onto 17 spare gates, a spare flop and a spare buffer with wires alone; SIGNOFF PASS of `lgt_tile_1g6-metal` (31 checks) with the base frozen, 0 cells added, removed, moved or resized and the 35 listed nets rerouted, five faults failing (run metal-01) |
| Revision's own checks | closed: flat timing with the base partition (both modes, slow and fast, every register clocked), scan shift through all 40 chains, floorplan and bus-plan checks, equivalence with the patched RTL, the spares against the base, and the DRC windows of the rerouted nets (2, both drawn); each check with its fault run where it has one (`make GRADE=1g6 metal-own-checks metal-own-checks-fault drc-windows-metal`) |
| Open in release 1.3 | The base tile's own DRC draws cover 618 of its 682 windows, none with a judged marker; 64 stay undrawn (run base-05). The revision's router kept the clock root's double spacing at all but one place beside the fixed wires (its warning DRT-9933; sign-off's rules pass). `hresetn` into the RO_WRITE flop keeps +9.4 ps of hold at the fast corner flat, under the flow's 10-ps margin; a spare buffer or inverter pair of the `hclk` sets is the reserve. The scan chains by clock leaf keep one hop of up to 83 um a chain, which repair buffers. Spare flops are dont_touch only from the clock tree on (none was sized) |
| 1.6 GHz base, partition drop | closed: 0.595% against the 1% share with M5 stripes at half pitch over the logic band, at the release width (run base-03); the DRC draws of the partition's windows are listed in runs base-03 and base-05 |
| Flow against sign-off | stated: the router's extractor gives the clock's leaf nets 16.6% more capacitance than sign-off's, 1.65 ps at ``codes_q`` at slow (run base-02); the +8.2 ps of release 1.2's record came from older layouts. The partition's port references read 7 ps later at sign-off, which its flow covers with 8 ps of setup margin and the pad trim |
| Weight-code input hold pads | closed: trimmed after routing to the flow's 10-ps margin and a 2-ps guard, 868 to 753 pads (115 out, 303 made BUFx2); flat hold +10.7 ps at the fast corner on sign-off's parasitics (runs base-02, base-04) |
| RTL, model, testbench (twelve runs with the ECO's, and an extra bench) | closed; all runs pass on the patched RTL and on the synthesized and final netlists; RTL frozen at release 1.0, the change as patches |
| ERROR.SATURATED | closed: specified (Interface Specification, sections 6.2 to 9), reviewed (Design Review, section 2, findings E1 to E4), patched, tested by the saturated run on the RTL and both ECO netlists (Verification Report, section 8) |
| ECO on the routed release 1.0 top | closed: SIGNOFF PASS of `lgt_tile-saturated` with the frozen and goals checks judged (runs eco-01 and release-1.1) |
| Partition to GDS and sign-off | closed (SIGNOFF PASS, outline goal judged), release 1.0's layout |
| Flat timing of both levels (own script) | closed on the ECO top: every class judged against the top's own port reference, both modes, slow and fast, every register clocked (`make flat-timing-eco`) |
| Equivalence of final netlists with the RTL (own proof) | closed at both levels and on the ECO top against the patched RTL, with `scan_en` held low; scan paths and the clock-domain crossings are outside the proof |
| Scan | 40 chains flushed end to end at gate level on the ECO top (28,729 flops; chains 37 and 39 grew by 2 and 1); all 64 SRAMs' enables stay low in shift |
| Rebuild time | closed: measured in the back_to_back run on the RTL and, through the sign-off's gate simulation, on both netlists; fails above 96 |
| Surviving mutants | T107 open: the ROWS carry into bit 25 is caught by a bench deposit on the RTL, which the flattened mutant build of the sign-off command cannot hold; P93 proven to change no SRAM write (`make formal-p93`, smtbmc with z3); the mutant draw of the patched design placed no mutant in the new logic, which two hand-made faults stand in for (Verification Report, section 8) |
| Bus plan conformance | closed by the floorplan check at both levels and on the routed ECO top; scan nets in the clock strip not checked by a script |
| DRC | closed for the base partition: all 70 windows drawn with no judged marker, 68 by 31 partition runs and the other 2 by the base tile's runs over the instances (`make drc-seeds-part-1g6 drc-seeds-tile-1g6 drc-part-in-tile-1g6`, run base-05); for the revision's rerouted nets: both windows that they cross drawn (run metal-01); the base tile's own draws cover 618 of its 682 windows (18 runs, run base-05), none with a judged marker, and 64 stay undrawn. Closed at both levels for release 1.0 (run drc-01: every window drawn, no judged marker), and for the ECO's changed area: the sign-off of run eco-01 drew all 17 windows that its 195 cells touch, with no judged marker (`make drc-windows-eco`); the rerouted nets outside them were checked by the router alone. Markers of the rules that stock blocks also break are not judged |
| Supply drop at the chip's bumps | open for the chip: judged only at the assumed bump plan of the Integration Notes, section 5 |
| Hand-off set | closed: `make handoff` builds the 1.1 set from the ECO tile and the release 1.0 partition, and `make grade-handoff` the 1.3 set, the base's partition and the revision's tile, in `build/grade-1g6/handoff`; `make handoff-check` and `make grade-handoff-check` read each back within 2 ps of sign-off in both modes, with every register clocked (runs handoff-02, release-1.1, release-1.3) |
| Open timer through clock gates in shift | open: the kit's Liberty gives the clock gate's rising CLK to GCLK edge only in an unconditional arc, beside two falling-only arcs with conditions, and OpenSTA 3.1.0 disables the unconditional arc once a sibling arc's condition holds under case analysis. With SE held at 1 no rising clock then reaches the gated registers. The hand-off shift constraints and flat timing therefore hold `scan_en` at its loads, not at the gates' SE pins; `make handoff-timer-case` keeps the one-gate case and fails while the two rules meet so (run handoff-02) |

## Building

The flow needs the machine's tools: synthesis, the router, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD for the layout pictures, Python 3 with KLayout's module,
GNU make, patch, tclsh and the ASAP7 kit under
`/opt/orfs/flow/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, benches, the sign-off command's RTL, bench, coverage and mutant checks at both levels and on the ECO, both levels to GDS and the ECO through detailed routing, flow gates, floorplan, scan shift, equivalence and flat-timing checks with their fault runs, the proof of P93, the hand-off views, the 1.6 GHz base's two levels and its metal revision to GDS with their early sign-off runs, equivalence proofs (the revision's against its patched RTL), the pin comparison with the release tile, the revision's LEF against the base's, the spare figures with their fault run and the revision's register-file runs of the bench. It leaves to `make signoff` the whole sign-off runs, the hand-off sets and the own checks that read sign-off's parasitics (flat timing and the hand-off read-back). A clean clone of `b958794` passed it in 29.6 minutes (50 steps, empty HOME, packages installed), beside the release run of the same commit, within the aim of 30 minutes. |
| `make part-finish part-abstract` | the partition to GDS and its views |
| `make tile-finish tile-power` | the release 1.0 top to GDS and its drop estimate |
| `make eco-tile` | the ECO of release 1.1 on the routed release 1.0 top: patched sources, synthesis, changed cones, placement and routing, fill, GDS and views |
| `make eco-own-checks eco-own-checks-fault` | the project's own checks on the ECO top, and their fault runs |
| `make handoff` | the release 1.1 hand-off set in `build/handoff` (after the sign-off runs): GDS, LEF, Liberty a corner, netlist, DEF, sign-off parasitics, constraints a mode and corner, the budgets, bus plan and integration notes, and a figures file |
| `make handoff-check` | reads the hand-off set back in a fresh timer session and compares it with the sign-off reports |
| `make floorplan-pictures` | the floorplan pictures of both levels in `doc/images` |
| `make drc-seeds-part drc-windows-part` (and `-tile`) | further draws of the DRC deck's windows, and the windows covered |
| `make formal-p93` | the proof that mutant P93 changes no SRAM write |
| `make signoff` | both grades side by side from a clean build: every level to GDS, the ECO and the metal revision included, the sign-off command on `lgt_part`, `lgt_tile`, `lgt_tile-saturated`, `lgt_part_1g6`, `lgt_tile_1g6` and `lgt_tile_1g6-metal`, both hand-off sets with their read-back, and the own checks of every top with their fault runs |
| `make GRADE=1g6 part-finish tile-finish` | the 1.6 GHz base's levels to GDS in `build/grade-1g6`, with spares (any target of the flow takes `GRADE=1g6`, or the prefix `grade-`) |
| `make GRADE=1g6 metal` | metal revision 2 on the base's final top: patched sources, taps, the difference mapped onto spare gates, spares connected, the changed nets routed alone, fill, GDS and views (LEF compared with the base's) |
| `make signoff-metal-1g6` | the sign-off command on the revision |
| `make GRADE=1g6 metal-own-checks metal-own-checks-fault` | the revision's own checks (after its sign-off), and their fault runs |
| `make GRADE=1g6 spares spares-fault spares-metal` | the spare figures of both levels, their fault run, and the used and free spares of the revision |
| `make drc-seeds-part-1g6 drc-windows-part-1g6`, `make drc-seeds-tile-1g6 drc-windows-tile-1g6 drc-part-in-tile-1g6`, `make GRADE=1g6 drc-seeds-metal drc-windows-metal` | further DRC draws of the base partition's and base tile's windows, the windows covered, the partition's windows covered by its own and the base tile's draws (run base-05), and the windows that the revision's rerouted nets cross |
| `make signoff-part-1g6 signoff-tile-1g6` | the sign-off command on the grade's levels |
| `make own-checks-1g6 own-checks-1g6-fault` | the project's own checks on the grade, and their fault runs |
| `make tile-lef-check-1g6 tile-lef-check-1g6-fault` | the grade's tile LEF against release 1.1's: outline and every pin; the fault run moves one pin |

`build/` holds every generated file and is never committed.
