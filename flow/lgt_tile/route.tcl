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
# Reroute
# ----------------------------------------------------------------------

# A few violations can stay where many pins crowd the slab's edges. The
# wires of the nets in them are torn up, their guides redone and the
# router run again, a few rounds at most.
proc violation_nets {report} {
  set nets {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $nets} { lappend nets $name }
    }
  }
  close $in
  return $nets
}

set block [ord::get_db_block]
for {set round 1} {$router_drc > 0 && $round <= $reroute_rounds} {incr round} {
  set nets [violation_nets $violations]
  puts "reroute $round: $router_drc violations on [llength $nets] nets: [lrange $nets 0 9]"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -verbose 1
  set router_drc [detailed_route_num_drvs]
}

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
