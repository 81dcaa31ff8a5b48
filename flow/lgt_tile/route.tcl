# ----------------------------------------------------------------------
# route.tcl    Top detailed route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set ::clock_tree_built 1
open_tile $level_dir/groute/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

set reports $level_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

lassign [split $route_signal_layers -] bottom top
set violations $reports/route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations -verbose 1
set router_drc [detailed_route_num_drvs]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches.
save_stage $level_dir/route $design

time_routed_wires $level_dir/route/$design.spef
report_tile_stage route $reports/route [list router_drc $router_drc]
report_balance $reports/route/balance.txt
stage_table $reports
