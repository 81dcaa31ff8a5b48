# ----------------------------------------------------------------------
# settings.tcl    Partition layout settings by stage
# ----------------------------------------------------------------------

set design lgt_part

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Height from the tile's row pitch, width from the first synthesis at the
# target utilization (cells and SRAMs over the core), rounded up to whole
# outline steps. A step of 3.456 um holds an even number of sites (64),
# of M5 tracks (72) and of M7 tracks (54), so that a mirrored instance
# stays on the top's vertical tracks. A nonzero fixed width overrides the
# sizing.
set floorplan_height      129.600
set floorplan_utilization 0.63
set floorplan_width_step  3.456
set floorplan_fixed_width 0

# Table memories: two bands of four, at the south and north edges, each
# band two pairs whose pin edges face a shared logic column.
set sram_master    fakeregfile_128x64
set sram_halo_x    1.080
set sram_halo_y    0.540

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Slots of the edge buses, in tracks of their layer
set pin_slot_tracks     2
set pin_depth           0.300

# Bands: codes below the middle, sums and activations above it
set pin_code_layer      M6
set pin_code_top        63.000
set pin_sum_layer       M6
set pin_sum_bottom      66.000
set pin_act_layer       M4
set pin_act_bottom      66.000

# North edge: clock and scan, over the eastern logic column of the
# northern band
set pin_north_layer     M5
set pin_north_tracks    4

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Stripes come in VDD/VSS pairs: width, spacing inside the pair, pitch
# and offset of the first pair from the core origin. VDD and VSS lie half
# a pitch apart.
set pdn_m5 {-width 0.120 -spacing 2.472 -pitch 5.184 -offset 0.264}
set pdn_m6 {-width 0.288 -spacing 4.032 -pitch 8.640 -offset 2.000}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_distance 25

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density        0.62
set place_max_wire       60
set place_seed           1
