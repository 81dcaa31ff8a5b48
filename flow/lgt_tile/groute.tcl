# ----------------------------------------------------------------------
# groute.tcl    Top global route and repair on its wires
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

# The tree is built, so port delays count from the mean clock arrival
set ::clock_tree_built 1
open_tile $level_dir/cts/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

set reports $level_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set congestion $reports/groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_tile_stage groute_first $reports/groute_first [list overflow [route_overflow $congestion]]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

if {[info exists keep_channels] && $keep_channels} {
  puts "groute: [keep_channel_nets] channel nets kept from repair"
}
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/groute $design
report_tile_stage groute $reports/groute [list overflow [route_overflow $congestion]]
report_balance $reports/groute/balance.txt
stage_table $reports
