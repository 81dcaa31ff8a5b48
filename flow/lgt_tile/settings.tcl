# ----------------------------------------------------------------------
# settings.tcl    Top-level layout settings by stage
# ----------------------------------------------------------------------

set design lgt_tile

# Speed grade of the build (LGT_GRADE). The low-power base 1g6_lp is the
# 1.6 GHz base laid out again for power, so it takes every setting of
# 1g6 and the power settings marked for it.
set grade      [expr {[info exists ::env(LGT_GRADE)] ? $::env(LGT_GRADE) : ""}]
set grade_base [expr {$grade eq "1g6_lp" ? "1g6" : $grade}]

# scan_en is held by case analysis in every sign-off mode. The layout
# lets it switch, so that repair sees the paths of shift and capture.
set layout_free_ports {scan_en}

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

# The scan inputs are static in the functional mode, but shift times
# their hold from the mean arrival of their chain's clock
set layout_hold_ports [dict create clk {} hclk {scan_in[39]}]
for {set chain 0} {$chain < 39} {incr chain} {
  dict lappend layout_hold_ports clk "scan_in\[$chain\]"
}

# The partition enters as its abstract: a LEF, whose shapes all lie
# inside the outline, and one Liberty view a corner
set part_master   lgt_part
set part_abstract $::env(PART_ABSTRACT)
set part_lef      $part_abstract/$part_master.lef
set part_libs     [dict create \
  slow $part_abstract/${part_master}_slow.lib \
  fast $part_abstract/${part_master}_fast.lib]

# Instance names, west then east, 0 next to the centre
set west_parts {u_part_w0 u_part_w1 u_part_w2 u_part_w3}
set east_parts {u_part_e0 u_part_e1 u_part_e2 u_part_e3}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline is one partition high plus the clock strip, at the aspect
# of the compute column. The slab takes the rest of the row and must hold
# the top's cells, which scan flops and repair buffers grow by about 40 %
# after synthesis. The end margins hold the ties of the end partitions'
# outer pins and their wires, half a channel from the partition even
# where the partitions are moved onto the tracks.
set aspect          6.0
set strip_rows      19

# The top's rows leave the first and last row height of the die free, as
# the partitions' rows do theirs, so that every rail and every stack on
# an outer rail stays inside the die.
set core_inset_rows 1

# The partitions stand two rows up. Their rows start one row above their
# origin as the top's do above the die's, so an even count puts supply
# rails of the same net where the top's rails meet their edges (one row
# put VDD against VSS).
set part_margin_rows 2

# Gap between the slab's rows and rails and a partition's outline, one
# site
set part_halo 0.054
set channel_width   3.240
set end_margin      2.160
set slab_target     0.63
set slab_growth     1.4

# The code fan-out takes the south half of the slab, the activation
# split, reduction and output queue the north half (instance names).
set south_units {u_code_input}
set north_units {u_act_input u_reduce u_out_queue}

set tap_distance  25

# A speed grade other than the release's places each signal pin where the
# release tile has it, from the generated list of its LEF's pins
if {$grade ne ""} {
  set tile_pin_places $::env(FLOW_DIR)/lgt_tile/release_pins.tcl
}

# Width of the strips along the slab's edges where the partitions' buses
# enter, which the placer keeps clear
set slab_edge_width 2.700

# Half-track tolerance for the heights of facing pins
set facing_tolerance 0.024

# Pin layers, the share of their slots that pins may fill, and the margin
# that the weight code pins keep from the slab's edges
set pin_layers      {M5 M7}
set pin_min_tracks  2
set pin_fill        0.8
set pin_edge_margin 1.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Straps come in VDD/VSS pairs: width, spacing inside the pair, pitch and
# offset of the first pair. M5 at 2.16 um gives every slab row pair its
# vias, and the M7 pitch lands several pairs on each partition. The M6
# offset puts a pair in the middle of the clock strip (pdn.tcl).
set pdn_m5 {-width 0.120 -spacing 0.072 -pitch 2.160  -offset 0.300}
set pdn_m6 {-width 0.288 -spacing 0.096 -pitch 5.400}
set pdn_m7 {-width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000}
set pdn_m8 {-width 2.000 -spacing 2.000 -pitch 10.800 -offset 4.000}
set pdn_m9 {-width 2.000 -spacing 2.000 -pitch 10.800 -offset 8.000}

# At the 1.6 GHz grade an extra VSS strap on M8 lies in the middle of the
# 4.8 um between the pairs above, for the current that runs along M8 to
# the outermost VSS bump column, 26 um inside the east edge. VSS alone,
# since the grid builder drops inner straps 1.25 um from the 2 um straps
# and keeps them at 1.95 um, which leaves room for one. The straps stop
# 1 um short of the die edges (pdn.tcl), because the M8 straps that reach
# an edge are part of the power pins, which stay those of the release.
if {$grade_base eq "1g6"} {
  set pdn_m8_inner {
    {-width 0.900 -pitch 10.800 -offset 11.400 -nets VSS}
  }
  set pdn_m8_inner_margin 1.0
}

# Drop estimate at the typical corner, each partition at its sign-off
# power (run part-05)
set power_corner  typical
set power_part_mw 26.1

# Assumed bumps (Integration Notes, section 5): columns every 21.6 um,
# placed about the die's centre, VDD and VSS in turn with VDD at both
# ends, and two rows, in um from the south edge. Each bump sits on the
# nearest M9 strap of its supply and is modelled as feed points this far
# along the strap from its centre. The die width bounds the straps.
set bump_die_width    {617.22}
set bump_columns      {29}
set bump_column_pitch {21.6}
set bump_rows         {25.7 77.2}
set bump_pad_points {-6.0 0.0 6.0}

# Vias above M6 need a pitch of their own, or their cuts break spacing
set v6_cut_pitch {0.080 0.080}
set v7_cut_pitch {0.080 0.080}
set v8_cut_pitch {0.114 0.114}

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Synchronizer flops keep their plain cells and stay out of the chains.
set scan_exclude     {*_sync.*}
set core_chains      {32 33 34 35 36 37 38}
set fabric_chain     39

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.60
set place_seed       1
set tie_group        32
set setup_margin     0.0

# Spare sets of the 1.6 GHz base (Tile Specification, section 14): three
# columns by four rows over the slab, two hclk sets over the register
# file, and buffers in the strip beside the north-edge pin groups
# (act_data, wc_data, ps_data, control, AHB-Lite, one at hwdata[2]). A
# third value names a set's clock; the others take the clock of most
# registers around them.
if {$grade_base eq "1g6"} {
  set spare_prefix        t
  set spare_clocks        {clk hclk}
  set spare_fast_clocks   {clk}
  set spare_cluster_width 4.5
  set spare_region_radius 8.0
  set spare_points {
    {292.2 10.0} {308.6 10.0} {325.0 10.0}
    {292.2 34.0} {308.6 34.0} {325.0 34.0}
    {292.2 58.0} {308.6 58.0} {325.0 58.0}
    {292.2 82.0} {308.6 82.0} {325.0 82.0}
    {315.0 96.5 hclk} {322.5 96.5 hclk}
  }
  set spare_pin_buffer BUFx6f_ASAP7_75t_L
  set spare_pin_points {
    {290.0 101.5} {297.0 101.5} {304.0 101.5} {311.0 101.5}
    {318.0 101.5} {323.5 101.5} {325.7 101.5} {328.5 101.5}
  }
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# Signals and clocks up to M7, over the partitions M7 alone. M8 and M9
# carry power only. Clocks stay off M4, so that the trunk runs along the
# strip on M6 and its drops cross it on M7 (Bus Plan, section 7).
set route_signal_layers M2-M7
set route_clock_layers  M5-M7
set clock_wire_layer    M5

# Longest wire without a repeater, as on the through buses
set max_wire_length     60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree builder reads each partition's insertion delay from its
# Liberty view (clock tree path, about 155 ps at slow) and balances the
# top's registers against the partitions' own registers behind it. The
# trunk to the partitions is SLVT, so that it adds little to the top's
# latency, and the skew bound is that of the registers on port paths.
set cts_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew    30
set cts_ndr         root_only


# Clock buffers at most 60 um apart along the strip (Bus Plan, section 7)
set cts_buffer_distance 60

# The 1.6 GHz grade's tree put leaf buffers some um from the partitions'
# clk pins, whose wires were then routed along the strip on M4
if {$grade ne ""} {
  set cts_drops_under_pins 1
}

# The low-power base's partitions launch and pass their sums with less
# hold in hand, and repair padded the channel nets between partitions,
# which the Bus Plan keeps straight. Those nets are kept from repair, so
# that the pads stand in the slab ahead of the top's registers.
if {$grade eq "1g6_lp"} {
  set keep_channels 1
}

# Repair after the tree, in ps. Hold is repaired at both corners with a
# margin for the few ps that flat timing across the levels reads worse.
set cts_setup_margin 0
set cts_hold_margin  10

# Hold buffers may reach this share of the cells: every shift path and
# every input port needs some, against the 5 % derates on a tree of
# about 300 ps.
set hold_buffer_percent 40

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set route_adjustment    0.25
set groute_setup_margin 0

# ----------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------

set route_iterations 64

# Rounds of tearing up and rerouting the nets of leftover violations
set reroute_rounds 3

# The routed design that the finish takes: route, or trim where hold pads
# are trimmed on the routed wires. The 1.6 GHz base trims the pads of the
# weight-code input (into codes_q) to the flow's hold margin and a guard
# of 2 ps, since the flow's extraction reads fast hold about 1 ps over
# sign-off's there (run base-02). The metal revision starts from the
# finish, so it is not trimmed again.
set finish_from route
if {$grade_base eq "1g6"} {
  set finish_from      trim
  set trim_ends        {u_code_input.codes_q*/D}
  set trim_setup_below 1000
  set trim_guard       2
}
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}

# Fill only, in every flavour, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the
# wires already there.
set finish_fillers {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# The kit's views at slow and fast, with the partition's view of each
# corner, then the netlist or a saved stage.
proc open_tile {source sdc} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [kit_libs $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [dict get $::part_libs $corner]
  }
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_physical
    read_lef $::part_lef
    read_verilog $source
    link_design $::design
  }
  finish_open $sdc
  after_open_tile
}
