# ----------------------------------------------------------------------
# lgt_part_1g6_lp.limits.toml    Partition limits, 1.6 GHz low-power base
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power scaled with the clock from 1.5 mW at 1.5 GHz
[power]
macro_mw.fakeregfile_128x64 = 1.6

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------
# Outline of the 1.5 GHz grade (68.04 x 97.2 um), kept
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 6614

# ----------------------------------------------------------------------
# Power, 10% under release 1.3 beyond the SRAMs (27.765 mW, 12.8 mW)
# ----------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 26.26
