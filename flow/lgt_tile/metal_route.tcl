# ----------------------------------------------------------------------
# metal_route.tcl    Routes a metal revision's changed nets alone
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   METAL_HELD  METAL_ROUTED  PART_ABSTRACT  LEVEL_DIR
#
# A session of its own on the edited layout, whose other nets have fixed
# wiring (scripts/def_hold.py), so that the router leaves them as they are.

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

read_physical
read_lef $part_lef
read_def $::env(METAL_HELD)

set reports $::env(LEVEL_DIR)/reports/metal
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion

lassign [split $route_signal_layers -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations -verbose 1
puts "metal route: [detailed_route_num_drvs] violations"
write_def $::env(METAL_ROUTED)
