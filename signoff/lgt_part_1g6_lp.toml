# ----------------------------------------------------------------------
# lgt_part_1g6_lp.toml    Partition sign-off, 1.6 GHz low-power base
# ----------------------------------------------------------------------

include = "signoff/lgt_part_1g6_lp.limits.toml"
design  = "designs/lgt_part_1g6_lp.json"

[files]
synth = "build/grade-1g6_lp/lgt_part/synth/lgt_part.v"
def   = "build/grade-1g6_lp/lgt_part/finish/lgt_part.def"
gds   = "build/grade-1g6_lp/lgt_part/finish/lgt_part.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1g6_lp.sdc", "constraints/lgt_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1g6_lp.sdc", "constraints/lgt_part_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The power view is the kit's with its placeholder clock-pin energy
# removed; the limits add 1.6 mW to each instance instead.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { typical = "build/grade-1g6_lp/views/fakeregfile_128x64.lib" }

# ----------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in layout"

# ----------------------------------------------------------------------
# Port budgets of the 1.6 GHz grade (Partition Port Budgets, section 9),
# the numbers of constraints/grades.sdc
# ----------------------------------------------------------------------

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Own code slot, captured by the code register
[[timing.port]]
name = [
  "code_in[0]", "code_in[1]", "code_in[2]", "code_in[3]", "code_in[4]", "code_in[5]",
  "code_in[6]", "code_in[7]", "code_in[8]", "code_in[9]", "code_in[10]", "code_in[11]",
  "code_in[12]", "code_in[13]", "code_in[14]", "code_in[15]", "code_in[16]", "code_in[17]",
  "code_in[18]", "code_in[19]", "code_in[20]", "code_in[21]", "code_in[22]", "code_in[23]",
  "code_in[24]", "code_in[25]", "code_in[26]", "code_in[27]", "code_in[28]", "code_in[29]",
  "code_in[30]", "code_in[31]", "code_in[32]", "code_in[33]", "code_in[34]", "code_in[35]",
  "code_in[36]", "code_in[37]", "code_in[38]", "code_in[39]", "code_in[40]", "code_in[41]",
  "code_in[42]", "code_in[43]", "code_in[44]", "code_in[45]", "code_in[46]", "code_in[47]",
  "code_in[48]", "code_in[49]", "code_in[50]", "code_in[51]", "code_in[52]", "code_in[53]",
  "code_in[54]", "code_in[55]", "code_in[56]", "code_in[57]"
]
modes     = ["func"]
input_ns  = [0.015, 0.430]
driver    = "BUFx4f_ASAP7_75t_L"

# Own sum, from the sum register
[[timing.port]]
name = [
  "psum_out[0]", "psum_out[1]", "psum_out[2]", "psum_out[3]", "psum_out[4]", "psum_out[5]",
  "psum_out[6]", "psum_out[7]", "psum_out[8]", "psum_out[9]", "psum_out[10]", "psum_out[11]",
  "psum_out[12]", "psum_out[13]", "psum_out[14]", "psum_out[15]", "psum_out[16]",
  "psum_out[17]", "psum_out[18]", "psum_out[19]", "psum_out[20]", "psum_out[21]",
  "psum_out[22]", "psum_out[23]", "psum_out[24]", "psum_out[25]", "psum_out[26]",
  "psum_out[27]", "psum_out[28]", "psum_out[29]", "psum_out[30]", "psum_out[31]",
  "psum_out[32]", "psum_out[33]", "psum_out[34]", "psum_out[35]", "psum_out[36]",
  "psum_out[37]", "psum_out[38]", "psum_out[39]", "psum_out[40]", "psum_out[41]",
  "psum_out[42]", "psum_out[43]", "psum_out[44]", "psum_out[45]", "psum_out[46]",
  "psum_out[47]", "psum_out[48]", "psum_out[49]", "psum_out[50]", "psum_out[51]",
  "psum_out[52]", "psum_out[53]", "psum_out[54]", "psum_out[55]", "psum_out[56]",
  "psum_out[57]", "psum_out[58]", "psum_out[59]", "psum_out[60]", "psum_out[61]",
  "psum_out[62]", "psum_out[63]", "psum_out[64]", "psum_out[65]", "psum_out[66]",
  "psum_out[67]", "psum_out[68]", "psum_out[69]", "psum_out[70]", "psum_out[71]",
  "psum_out[72]", "psum_out[73]", "psum_out[74]", "psum_out[75]", "psum_out[76]",
  "psum_out[77]", "psum_out[78]", "psum_out[79]", "psum_out[80]", "psum_out[81]",
  "psum_out[82]", "psum_out[83]"
]
modes     = ["func"]
output_ns = [0.0, 0.430]
load_ff   = 5

# Outer code slots and returned sums, passed through buffers
[[timing.port]]
name      = ["code_in*"]
modes     = ["func"]
input_ns  = [0.015, 0.320]
driver    = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name      = ["code_out*"]
modes     = ["func"]
output_ns = [0.0, 0.175]
load_ff   = 5

[[timing.port]]
name      = ["psum_in*"]
modes     = ["func"]
input_ns  = [0.015, 0.395]
driver    = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name      = ["psum_out*"]
modes     = ["func"]
output_ns = [0.0, 0.100]
load_ff   = 5

# Registered activation and build-control buses, driven by the
# neighbour's port buffer, and the scan ports
[[timing.port]]
name      = ["act_in*", "bld_in*"]
modes     = ["func"]
input_ns  = [0.015, 0.347]
driver    = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.347]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["act_out*", "bld_out*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.258]
load_ff   = 5

# Tester interface in shift. The data inputs keep the grade's least input
# delay, since the same registers drive them.
[[timing.port]]
name      = ["code_in*", "psum_in*", "act_in*", "bld_in*"]
modes     = ["shift"]
input_ns  = [0.015, 1.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Bench with checkers bound inside the design
# ----------------------------------------------------------------------

# The main bench stays at the ports. This one adds the SRAM, clock gate
# and ROWS checkers of the Verification Report, section 2, so that the
# mutant runs see the SRAM pins and the gated clocks.
[[extra_bench]]
top      = "lgt_tile_tb"
files    = ["rtl/lgt_sync.sv", "rtl/lgt_reset_sync.sv", "rtl/lgt_code_input.sv", "rtl/lgt_act_input.sv",
            "rtl/lgt_reduce.sv", "rtl/lgt_out_queue.sv", "rtl/lgt_sequencer.sv", "rtl/lgt_snapshot_cdc.sv",
            "rtl/lgt_regfile.sv", "rtl/lgt_tile.sv", "tb/lgt_tb_pkg.sv", "tb/lgt_table_check.sv",
            "tb/lgt_gate_check.sv", "tb/lgt_rows_preset.sv", "tb/lgt_tile_tb.sv"]
plusargs = ["+test=workload +table_check", "+test=resets +table_check", "+test=scan_enable +table_check",
            "+test=rows_carry"]
