# ----------------------------------------------------------------------
# settings.tcl    Partition layout settings by stage
# ----------------------------------------------------------------------

set design lgt_part

# Speed grade of the build (LGT_GRADE). The low-power base 1g6_lp is the
# 1.6 GHz base laid out again for power, so it takes every setting of
# 1g6 and the power settings marked for it.
set grade      [expr {[info exists ::env(LGT_GRADE)] ? $::env(LGT_GRADE) : ""}]
set grade_base [expr {$grade eq "1g6_lp" ? "1g6" : $grade}]

# scan_en switches in layout only, so that the shift paths get hold repair
set layout_free_ports {scan_en}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline in sites and rows, 68.04 um by 97.2 um. The height follows
# from the tile's aspect of 6:1, and the width holds the first synthesis
# at 63 % utilization (cells and memories over the core).
set floorplan_sites 1260
set floorplan_rows  360

# The rows leave the first and last row height of the outline free, so
# that the rails on the outer row edges, and the stacks that join them to
# the stripes, stay inside the outline: a rail on the outline itself
# reaches 9 nm past it, and a stack's M5 cover 23 nm.
set core_inset_rows 1

# Table memories: two bands of four, at the south and north edges, each
# band two pairs whose pin edges face a shared logic column.
set sram_master    fakeregfile_128x64
set sram_halo_x    1.080
set sram_halo_y    0.540

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Slots of the edge buses, in tracks of their layer. One track a slot,
# so that a passed bit steps by one track and the sums and activations
# fit the upper half.
set pin_slot_tracks       1
set pin_depth             0.300

# Bands start at the middle of the edge, codes downwards, sums and
# activations upwards, this far from it
set pin_code_layer        M6
set pin_sum_layer         M6
set pin_act_layer         M4
set pin_middle_gap        0.200

# Port buffers, in SLVT for the short feedthrough windows, and their
# depth from the edge in um. The input buffer of a feedthrough drives a
# wire of about 50 um across the partition, on which a BUFx4 is some
# 10 ps slower, more than the 110-ps window has to spare.
set port_buffer           BUFx8_ASAP7_75t_SL
set port_buffer_out       BUFx8_ASAP7_75t_SL
set port_buffer_local     BUFx8_ASAP7_75t_SL
set port_buffer_depth_in  0.300
set port_buffer_depth_out 8.500

# The low-power base's port buffers are BUFx4f in LVT (Bus Plan, section
# 6). An SLVT BUFx8 spent over twice their internal energy, and at the
# through inputs' 7 to 15 fF a BUFx4f is within 2 ps of it.
if {$grade eq "1g6_lp"} {
  set port_buffer       BUFx4f_ASAP7_75t_L
  set port_buffer_out   BUFx4f_ASAP7_75t_L
  set port_buffer_local BUFx4f_ASAP7_75t_L
}

# North edge: clock and scan, over the eastern logic column of the
# northern band
set pin_north_layer       M5
set pin_north_tracks      4

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Stripes come in VDD/VSS pairs: width, spacing inside the pair, pitch
# and offset of the first pair from the outline's origin (from a memory's
# origin over the memories). The M6 pairs are set so that the last VDD
# stripe still lies inside the rows, below the free row at the north edge. VDD and VSS lie half a pitch apart. A memory
# draws about 2.4 mA through the M5 stripes that cross it, so seven of
# them cross each memory, centred and 0.52 um clear of its edges, which
# are the partition's own edges for the outer memories. The core keeps
# its pitch, since each stack from M2 to M5 also takes M3 and M4 tracks.
set pdn_m5        {-width 0.120 -spacing 2.472 -pitch 5.184 -offset 0.264}
set pdn_memory_m5 {-width 0.120 -spacing 1.080 -pitch 2.400 -offset 0.580}
set pdn_m6        {-width 0.288 -spacing 4.032 -pitch 8.640 -offset 1.736}

# At the 1.6 GHz grade the logic band over the three memory columns has
# its M5 stripes at half the core pitch, one added stripe between each
# two core stripes. There the core stripes stop at the memory halos and
# draw only on the M6 stripes inside the band, the nearest VDD one 6 um
# above the band's lowest VDD row, and a via onto M6 holds only two cuts
# on a 0.120 um stripe. Each entry gives a column's first added stripe
# and its number of pairs. The logic columns keep the release pitch.
# Their stripes run on over the memory bands to more M6 stripes, and the
# north-edge M5 pins over one of them are placed clear of pdn_m5 only.
if {$grade_base eq "1g6"} {
  set pdn_m5_band {
    {-offset  1.560 -number_of_straps 2 -starts_with GROUND}
    {-offset 24.888 -number_of_straps 4 -starts_with POWER}
    {-offset 61.176 -number_of_straps 2 -starts_with POWER}
  }
}

# Drop estimate at the typical corner. Each memory draws 1.7 mW with its
# view's leakage and pin power: above the 1.5 mW that the specification
# takes at 1.5 GHz and the 1.6 mW at 1.6 GHz, so that the one setting
# errs high for every grade.
set power_corner  typical
set power_sram_mw 1.7

# Workload activity (Tile Specification, section 15): the ports of the
# partition that sign-off measures, as the testbench's workload drives
# them. The low-power base has placement and repair price its power, at
# about 3 % of area for 1 % of power, and spend setup slack beyond the
# target on it.
set power_vcd   [expr {[info exists ::env(POWER_VCD)] ? $::env(POWER_VCD) : ""}]
set power_scope lgt_tile_tb/dut/u_part_w0
set power_sram_assumed_mw 1.6

# Read data of the memories: 0.4 transitions a cycle gives base-04's
# sign-off figure for their switching power (0.405 against 0.396 mW)
set power_macro_outputs  */rdata_out*
set power_macro_activity 0.4
set power_area_per_power 0
set power_stages {}
if {$grade eq "1g6_lp"} {
  set power_area_per_power 3
  set power_stages {place cts groute}
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_distance 25

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Stitched by location after global placement, in lanes about this wide
set scan_chains      4
set scan_chain_limit 1000
set scan_lane_width  4.0

# The 1.6 GHz base regroups each chain by clock leaf once the tree is
# built (cts.tcl): a hop between leaves needs a hold buffer in shift.
if {$grade_base eq "1g6"} {
  set scan_reorder 1
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# M1 stays inside the cells, and M7 and above belong to the top
set route_signal_layers M2-M6
set route_clock_layers  M4-M6
set route_adjustment    0.25
set clock_wire_layer    M5

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density  0.62
set place_max_wire 60
set place_seed     1

# Spare sets of the 1.6 GHz base (Tile Specification, section 14): two
# columns over the logic columns beside the memories, four rows over the
# bands and the middle, about 1 % of the cells
if {$grade_base eq "1g6"} {
  set spare_prefix        p
  set spare_clocks        {clk}
  set spare_fast_clocks   {clk}
  set spare_cluster_width 4.5
  set spare_region_radius 8.0
  set spare_points {
    {16.5 12.0} {50.5 12.0} {16.5 40.0} {50.5 40.0}
    {16.5 57.0} {50.5 57.0} {16.5 85.0} {50.5 85.0}
  }
  set spare_pin_points {}
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# SLVT buffers on M5. The 5 % early and late derates on the insertion
# delay come out of every port window, so the short tree of SLVT buffers
# (about 150 ps against 180 ps in LVT) pays for their leakage. The skew
# bound keeps every register within the port skew that sign-off allows
# (5 % of the period).
set sram_clock_pins   {rclk wclk}
set cts_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer   BUFx12f_ASAP7_75t_SL
set cts_memory_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew      25
set cts_ndr           root_only

# The low-power base builds its tree in LVT, whose internal energy is
# about a fifth under SLVT's, from BUFx8 down, and leaves BUFx12f to the
# memories. The gated branches' roots take the root's BUFx8. The tree
# comes out some 50 ps longer, which the top's tree follows.
if {$grade eq "1g6_lp"} {
  set cts_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  set cts_root_buffer BUFx8_ASAP7_75t_L
}


# Repair after the tree, in ps. Hold is repaired at both corners with a
# margin, since sign-off's own extraction reads fast hold 1 to 2 ps under
# the flow's and flat timing of the tile a few ps worse again.
set cts_setup_margin  0
set cts_hold_margin   12

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set groute_setup_margin 0

# The 1.6 GHz base repairs setup to 8 ps at global route: sign-off's
# reference arrival of the port budgets lay 7 ps later than the flow's on
# the weight-code inputs, which carry hold pads (run base-01).
if {$grade_base eq "1g6"} {
  set groute_setup_margin 8
}

# ----------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------

set route_iterations 64

# The routed design that the finish takes: route, or trim where the
# hold pads are trimmed on the routed wires. The 1.6 GHz base trims the
# pads of ends whose setup lies under 16 ps, twice the 8 ps by which
# sign-off read the weight-code inputs' setup under the flow's, down to
# the hold margin itself, which already allows for sign-off's extraction
# and for flat timing.
set finish_from route
if {$grade_base eq "1g6"} {
  set finish_from      trim
  set trim_ends        {*/D}
  set trim_setup_below 16
  set trim_guard       0
}

# Fill only, in every flavour, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the
# wires already there.
set finish_fillers {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
