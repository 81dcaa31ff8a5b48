# ----------------------------------------------------------------------
# lgt_tile_saturated.toml    Sign-off of the ERROR.SATURATED ECO
# ----------------------------------------------------------------------

# The same limits as release 1.0, on the patched RTL and bench and the
# routed ECO layout
include = "signoff/lgt_tile.limits.toml"
name    = "lgt_tile-saturated"
design  = "designs/lgt_tile_saturated.json"

# ----------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------

# The ECO starts from the routed database of release 1.0 and keeps its
# ports, pins, outline, the place of every cell and the clock tree. The
# three new registers are the only new sinks of the tree. The removed
# cells are the three of the old read multiplexer of hrdata[1], which
# nothing reads once the new cone drives that port's buffer, and the five
# of the old input cones of the snapshot's acknowledge, request and
# illegal-code flag, whose registers keep their places and take new cones.
[frozen]
start  = "build/lgt_tile/route/lgt_tile.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regfile.saturated_q$_SDFFE_PP0P_", "u_snapshot.held_saturated_q$_DFF_P_",
          "u_snapshot.saturated_pending_q$_DFFE_PP_", "_15097_", "_15098_", "_15099_",
          "_20146_", "_20200_", "_20201_", "_20202_", "_20203_"]
reason = "ERROR.SATURATED and the error flags kept over a core reset: three new registers join the clock tree, the three cells that drove hrdata[1] in release 1.0 are replaced by the new read cone, and five cells of the old input cones of three snapshot registers by their new cones"

# Rebuild of a slot within 96 cycles of its first activation beat (Tile
# Specification, section 5), measured by the back_to_back run
[[goal]]
figure = "bench_rebuild_cycles"
max    = 96

# The ECO's own targets, from the cones of the synthesized patch
# (build/eco/saturated/cones/cones.txt): 203 cells of the changed cones,
# 3 registers and 1 buffer for hwdata[1], which release 1.0 left unread;
# the 8 cells that only the changed endpoints read; no start cell moved
# or resized; and at most 479 nets with new or lost pins.
[[goal]]
figure = "cells_added"
max    = 207

[[goal]]
figure = "cells_removed"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 479

[files]
synth = "build/eco/saturated/synth/lgt_tile.v"
def   = "build/eco/saturated/finish/lgt_tile.def"
gds   = "build/eco/saturated/finish/lgt_tile.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lgt_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lgt_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The power view is the kit's with its placeholder clock-pin energy
# removed; the limits add 1.5 mW to each instance instead.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "lgt_part"
lef  = "build/lgt_part/abstract/lgt_part.lef"
gds  = "build/lgt_part/finish/lgt_part.gds"
lib  = { slow = "build/lgt_part/abstract/lgt_part_slow.lib", typical = "build/lgt_part/abstract/lgt_part_typical.lib", fast = "build/lgt_part/abstract/lgt_part_fast.lib" }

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
# and a write uses only bits 0 and 1 of the data
[[allow]]
what   = "unread_input"
names  = [
  "haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hwdata[2]",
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
# mutant runs see the SRAM pins and the gated clocks.
[[extra_bench]]
top      = "lgt_tile_tb"
files    = ["build/eco/saturated/src/tb/lgt_tb_pkg.sv", "build/eco/saturated/src/tb/lgt_table_check.sv",
            "build/eco/saturated/src/tb/lgt_gate_check.sv", "build/eco/saturated/src/tb/lgt_rows_preset.sv",
            "build/eco/saturated/src/tb/lgt_tile_tb.sv"]
plusargs = ["+test=workload +table_check", "+test=resets +table_check", "+test=scan_enable +table_check",
            "+test=rows_carry"]
