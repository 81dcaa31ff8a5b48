# ----------------------------------------------------------------------
# lgt_tile_1g6_lp.limits.toml    Top-level limits, 1.6 GHz low-power base
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Clock drivers
[[timing.port]]
name   = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# Weight codes, both directions
[[timing.port]]
name      = ["wc_valid", "wc_ready", "wc_data*", "wc_last"]
modes     = ["func"]
input_ns  = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Activations, both directions
[[timing.port]]
name      = ["act_valid", "act_ready", "act_data*"]
modes     = ["func"]
input_ns  = [0.0, 0.265]
output_ns = [0.0, 0.265]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Partial sums, both directions
[[timing.port]]
name      = ["ps_valid", "ps_ready", "ps_data*", "ps_last"]
modes     = ["func"]
input_ns  = [0.0, 0.265]
output_ns = [0.0, 0.265]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# AHB-Lite, with its reset
[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Tester interface in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Remaining drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_rows_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_latency_cycles"
max    = 13

[[goal]]
figure = "bench_rebuild_cycles"
max    = 96

# ----------------------------------------------------------------------
# Outline of the 1.5 GHz grade (617.22 x 102.87 um), kept
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 63494

# ----------------------------------------------------------------------
# Power, 10% under release 1.3 beyond the SRAMs (234.98 mW, 102.4 mW)
# ----------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 221.7
