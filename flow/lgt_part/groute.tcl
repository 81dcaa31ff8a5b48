# ----------------------------------------------------------------------
# groute.tcl    Global route and repair on its wires
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

# The tree is built, so port delays count from the mean clock arrival
set ::clock_tree_built 1
open_stage $level_dir/cts/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]
power_workload_start groute

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set congestion $level_dir/reports/groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage groute_first $level_dir/reports/groute_first [list overflow [route_overflow $congestion]]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design -max_wire_length $place_max_wire
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/groute $design
report_stage groute $level_dir/reports/groute [list overflow [route_overflow $congestion]]
stage_table $level_dir/reports
