# ----------------------------------------------------------------------
# lgt_tile.toml    Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/lgt_tile.limits.toml"
design  = "designs/lgt_tile.json"

[files]
synth = "build/lgt_tile/synth/lgt_tile.v"
def   = "build/lgt_tile/finish/lgt_tile.def"
gds   = "build/lgt_tile/finish/lgt_tile.gds"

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
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "lgt_reduce"
text   = ["end else if (total[t][TILE_SUM_BITS-1]) begin"]
reason = "the smallest tile sum is 64 x -512 = -32,768, the 16-bit minimum, so no sum saturates low"
