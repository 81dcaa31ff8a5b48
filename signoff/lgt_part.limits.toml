# ----------------------------------------------------------------------
# lgt_part.limits.toml    Partition sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze (68.04 x 97.2 um, 63% utilization at the start)
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 6614
