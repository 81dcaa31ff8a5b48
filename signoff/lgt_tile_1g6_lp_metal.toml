# ----------------------------------------------------------------------
# lgt_tile_1g6_lp_metal.toml    Metal revision ERROR.RO_WRITE on the low-power base
# ----------------------------------------------------------------------

# The low-power base's locked limits, on the RTL and bench with the
# patches of eco/saturated and eco/ro_write, the base's partition and the
# revision's top, made from the base's final, filled top by the stage
# flow/lgt_tile/metal.tcl. The spare cells are named spare_* (Tile
# Specification, section 14.3); sign-off's structure check raises nothing
# on them.
include = "signoff/lgt_tile_1g6_lp.limits.toml"
name    = "lgt_tile_1g6_lp-metal"
design  = "designs/lgt_tile_1g6_lp_metal.json"

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------

# Everything below the first metal stays: every cell, fill included, in
# its place with its size and flavour, and the clock tree, pins and
# outline. The revision changes wires and vias only.
[frozen]
start  = "build/grade-1g6_lp/lgt_tile/finish/lgt_tile.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal revision 2 of the 1.6 GHz base: spares and wires only"

[[goal]]
figure = "bench_rebuild_cycles"
max    = 96

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that the stage lists before routing on the low-power base
# (build/grade-1g6_lp/eco/ro_write/reports/metal/predicted_nets.txt),
# 35 as on release 1.3's base
[[goal]]
figure = "nets_rerouted"
max    = 35

[files]
synth = "build/grade-1g6_lp/eco/ro_write/synth/lgt_tile.v"
def   = "build/grade-1g6_lp/eco/ro_write/finish/lgt_tile.def"
gds   = "build/grade-1g6_lp/eco/ro_write/finish/lgt_tile.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1g6_lp.sdc", "constraints/lgt_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1g6_lp.sdc", "constraints/lgt_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The power view is the kit's with its placeholder clock-pin energy
# removed. The partitions' SRAMs load the top's grid with the power of the
# partition's own run, which adds 1.6 mW to each instance.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { typical = "build/grade-1g6_lp/views/fakeregfile_128x64.lib" }

[[macro]]
name = "lgt_part"
lef  = "build/grade-1g6_lp/lgt_part/abstract/lgt_part.lef"
gds  = "build/grade-1g6_lp/lgt_part/finish/lgt_part.gds"
lib  = { slow = "build/grade-1g6_lp/lgt_part/abstract/lgt_part_slow.lib", typical = "build/grade-1g6_lp/lgt_part/abstract/lgt_part_typical.lib", fast = "build/grade-1g6_lp/lgt_part/abstract/lgt_part_fast.lib" }

# ----------------------------------------------------------------------
# Crossings (Tile Specification, section 6.5)
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.enable_q", "u_sequencer.enable_q", "u_sequencer.idle_q",
          "u_snapshot.acknowledge_q", "u_snapshot.request_q"]
reason = "two-flop synchronizers: CTRL.ENABLE into clk, the enable and idle status into hclk, and both halves of the snapshot handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.release_q"]
modes  = ["func"]
reason = "rst_n clears the release synchronizer asynchronously; its release is synchronized into clk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.meta_q"]
modes  = ["func"]
reason = "hresetn reaches clk only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset_q[1]"]
modes  = ["func"]
reason = "the core reset reaches hclk only through the two-flop synchronizer of STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.held_q"]
to     = ["u_snapshot.snapshot_q"]
reason = "the counters are held in clk from a capture until the acknowledge, and hclk loads them only on done, which follows the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.held_illegal_q"]
to     = ["u_regfile.illegal_code_q"]
reason = "the illegal-code flag is held with the counters and taken into hclk only on snapshot done"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.held_saturated_q"]
to     = ["u_regfile.saturated_q"]
reason = "the saturation flag is held with the counters and taken into hclk only on snapshot done"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part_e*.scan_in", "u_part_w*.scan_in"]
reason = "the scan data ports are held still outside shift, and the partitions' chain heads take them only with scan_en high"

# ----------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in and stitched by location in layout"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

# The Interface Specification, section 6.1: every access is a whole word,
# and a write uses only bits 0 to 2 of the data
[[allow]]
what   = "unread_input"
names  = [
  "haddr[0]", "haddr[1]", "htrans[0]", "hsize",
  "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
  "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
  "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
  "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"
]
reason = "AHB-Lite inputs that the register file ignores by specification"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The mesh is fed at the bumps that the Integration Notes assume, not over
# all its M9 straps. Regenerate the points with
# 'python3 scripts/bump_points.py --toml' after a change of the M9 straps
# or the bump plan in flow/lgt_tile/settings.tcl.
[power]
# Generated by scripts/bump_points.py: feed points of the assumed bumps
sources.VDD = [
  ["M9", 12.0, 19.7], ["M9", 12.0, 25.7], ["M9", 12.0, 31.7], ["M9", 12.0, 71.2],
  ["M9", 12.0, 77.2], ["M9", 12.0, 83.2], ["M9", 44.4, 19.7], ["M9", 44.4, 25.7],
  ["M9", 44.4, 31.7], ["M9", 44.4, 71.2], ["M9", 44.4, 77.2], ["M9", 44.4, 83.2],
  ["M9", 87.6, 19.7], ["M9", 87.6, 25.7], ["M9", 87.6, 31.7], ["M9", 87.6, 71.2],
  ["M9", 87.6, 77.2], ["M9", 87.6, 83.2], ["M9", 130.8, 19.7], ["M9", 130.8, 25.7],
  ["M9", 130.8, 31.7], ["M9", 130.8, 71.2], ["M9", 130.8, 77.2], ["M9", 130.8, 83.2],
  ["M9", 174.0, 19.7], ["M9", 174.0, 25.7], ["M9", 174.0, 31.7], ["M9", 174.0, 71.2],
  ["M9", 174.0, 77.2], ["M9", 174.0, 83.2], ["M9", 217.2, 19.7], ["M9", 217.2, 25.7],
  ["M9", 217.2, 31.7], ["M9", 217.2, 71.2], ["M9", 217.2, 77.2], ["M9", 217.2, 83.2],
  ["M9", 260.4, 19.7], ["M9", 260.4, 25.7], ["M9", 260.4, 31.7], ["M9", 260.4, 71.2],
  ["M9", 260.4, 77.2], ["M9", 260.4, 83.2], ["M9", 303.6, 19.7], ["M9", 303.6, 25.7],
  ["M9", 303.6, 31.7], ["M9", 303.6, 71.2], ["M9", 303.6, 77.2], ["M9", 303.6, 83.2],
  ["M9", 346.8, 19.7], ["M9", 346.8, 25.7], ["M9", 346.8, 31.7], ["M9", 346.8, 71.2],
  ["M9", 346.8, 77.2], ["M9", 346.8, 83.2], ["M9", 390.0, 19.7], ["M9", 390.0, 25.7],
  ["M9", 390.0, 31.7], ["M9", 390.0, 71.2], ["M9", 390.0, 77.2], ["M9", 390.0, 83.2],
  ["M9", 433.2, 19.7], ["M9", 433.2, 25.7], ["M9", 433.2, 31.7], ["M9", 433.2, 71.2],
  ["M9", 433.2, 77.2], ["M9", 433.2, 83.2], ["M9", 476.4, 19.7], ["M9", 476.4, 25.7],
  ["M9", 476.4, 31.7], ["M9", 476.4, 71.2], ["M9", 476.4, 77.2], ["M9", 476.4, 83.2],
  ["M9", 519.6, 19.7], ["M9", 519.6, 25.7], ["M9", 519.6, 31.7], ["M9", 519.6, 71.2],
  ["M9", 519.6, 77.2], ["M9", 519.6, 83.2], ["M9", 562.8, 19.7], ["M9", 562.8, 25.7],
  ["M9", 562.8, 31.7], ["M9", 562.8, 71.2], ["M9", 562.8, 77.2], ["M9", 562.8, 83.2],
  ["M9", 606.0, 19.7], ["M9", 606.0, 25.7], ["M9", 606.0, 31.7], ["M9", 606.0, 71.2],
  ["M9", 606.0, 77.2], ["M9", 606.0, 83.2]
]
sources.VSS = [
  ["M9", 29.6, 19.7], ["M9", 29.6, 25.7], ["M9", 29.6, 31.7], ["M9", 29.6, 71.2],
  ["M9", 29.6, 77.2], ["M9", 29.6, 83.2], ["M9", 72.8, 19.7], ["M9", 72.8, 25.7],
  ["M9", 72.8, 31.7], ["M9", 72.8, 71.2], ["M9", 72.8, 77.2], ["M9", 72.8, 83.2],
  ["M9", 116.0, 19.7], ["M9", 116.0, 25.7], ["M9", 116.0, 31.7], ["M9", 116.0, 71.2],
  ["M9", 116.0, 77.2], ["M9", 116.0, 83.2], ["M9", 159.2, 19.7], ["M9", 159.2, 25.7],
  ["M9", 159.2, 31.7], ["M9", 159.2, 71.2], ["M9", 159.2, 77.2], ["M9", 159.2, 83.2],
  ["M9", 202.4, 19.7], ["M9", 202.4, 25.7], ["M9", 202.4, 31.7], ["M9", 202.4, 71.2],
  ["M9", 202.4, 77.2], ["M9", 202.4, 83.2], ["M9", 245.6, 19.7], ["M9", 245.6, 25.7],
  ["M9", 245.6, 31.7], ["M9", 245.6, 71.2], ["M9", 245.6, 77.2], ["M9", 245.6, 83.2],
  ["M9", 288.8, 19.7], ["M9", 288.8, 25.7], ["M9", 288.8, 31.7], ["M9", 288.8, 71.2],
  ["M9", 288.8, 77.2], ["M9", 288.8, 83.2], ["M9", 332.0, 19.7], ["M9", 332.0, 25.7],
  ["M9", 332.0, 31.7], ["M9", 332.0, 71.2], ["M9", 332.0, 77.2], ["M9", 332.0, 83.2],
  ["M9", 375.2, 19.7], ["M9", 375.2, 25.7], ["M9", 375.2, 31.7], ["M9", 375.2, 71.2],
  ["M9", 375.2, 77.2], ["M9", 375.2, 83.2], ["M9", 418.4, 19.7], ["M9", 418.4, 25.7],
  ["M9", 418.4, 31.7], ["M9", 418.4, 71.2], ["M9", 418.4, 77.2], ["M9", 418.4, 83.2],
  ["M9", 461.6, 19.7], ["M9", 461.6, 25.7], ["M9", 461.6, 31.7], ["M9", 461.6, 71.2],
  ["M9", 461.6, 77.2], ["M9", 461.6, 83.2], ["M9", 504.8, 19.7], ["M9", 504.8, 25.7],
  ["M9", 504.8, 31.7], ["M9", 504.8, 71.2], ["M9", 504.8, 77.2], ["M9", 504.8, 83.2],
  ["M9", 548.0, 19.7], ["M9", 548.0, 25.7], ["M9", 548.0, 31.7], ["M9", 548.0, 71.2],
  ["M9", 548.0, 77.2], ["M9", 548.0, 83.2], ["M9", 591.2, 19.7], ["M9", 591.2, 25.7],
  ["M9", 591.2, 31.7], ["M9", 591.2, 71.2], ["M9", 591.2, 77.2], ["M9", 591.2, 83.2]
]

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "lgt_reduce"
text   = ["end else if (total[t][TILE_SUM_BITS-1]) begin"]
reason = "the smallest tile sum is 64 x -512 = -32,768, the 16-bit minimum, so no sum saturates low"

# ----------------------------------------------------------------------
# Bench with checkers bound inside the design
# ----------------------------------------------------------------------

# The main bench stays at the ports. This one adds the SRAM, clock gate
# and ROWS checkers of the Verification Report, section 2, so that the
# mutant runs see the SRAM pins and the gated clocks. The main bench
# holds at most 12 runs, so the revision's run ro_write takes the place of
# the second seed of stalls there, which runs here, and the gate-level
# runs take ro_write too.
[[extra_bench]]
top      = "lgt_tile_tb"
files    = ["build/grade-1g6_lp/eco/ro_write/src/tb/lgt_tb_pkg.sv", "build/grade-1g6_lp/eco/ro_write/src/tb/lgt_table_check.sv",
            "build/grade-1g6_lp/eco/ro_write/src/tb/lgt_gate_check.sv", "build/grade-1g6_lp/eco/ro_write/src/tb/lgt_rows_preset.sv",
            "build/grade-1g6_lp/eco/ro_write/src/tb/lgt_tile_tb.sv"]
plusargs = ["+test=workload +table_check", "+test=resets +table_check", "+test=scan_enable +table_check",
            "+test=rows_carry", "+test=stalls +seed=2"]

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each damages the revision's final DEF (tests/faults/metal_revision.py)
[[fault]]
name  = "moved_cell"
build = "python3 tests/faults/metal_revision.py moved build/grade-1g6_lp"
fails = "frozen"

[[fault]]
name  = "other_vt"
build = "python3 tests/faults/metal_revision.py vt build/grade-1g6_lp"
fails = "frozen"

[[fault]]
name  = "no_refusal"
build = "python3 tests/faults/metal_revision.py refusal build/grade-1g6_lp"
fails = "equiv"

[[fault]]
name  = "no_ro_write"
build = "python3 tests/faults/metal_revision.py ro_write build/grade-1g6_lp"
fails = "equiv"

[[fault]]
name  = "old_id"
build = "python3 tests/faults/metal_revision.py id build/grade-1g6_lp"
fails = "equiv"
