# ----------------------------------------------------------------------
# trim.tcl    Hold pads trimmed on the routed partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/pads.tcl

set ::clock_tree_built 1
open_stage $level_dir/route/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $level_dir/route/$design.spef
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set reports $level_dir/reports/trim
file mkdir $reports

# ----------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------

set before [pad_figures $trim_ends]
lassign [trim_candidates $trim_ends $trim_setup_below $cts_hold_margin $trim_guard $reports/pads.tsv] remove resize
puts "trim: [llength $remove] hold pads taken out, [llength $resize] made BUFx2"
set reroute [violation_nets $level_dir/reports/route_drc.rpt]
puts "trim: [llength $reroute] nets with a violation of the detailed route routed again: $reroute"
set router_drc [trim_pads $remove $resize $route_signal_layers $route_iterations $level_dir/reports/trim_drc.rpt $reroute]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/trim $design
time_routed_wires $level_dir/trim/$design.spef
set after [pad_figures $trim_ends]
set out [open $reports/pads_summary.txt w]
puts $out [format "%-8s %6s %10s %10s" "" pads setup_ps hold_ps]
foreach label {before after} figures [list $before $after] {
  lassign $figures pads setup hold
  puts $out [format "%-8s %6d %10.1f %10.1f" $label $pads $setup $hold]
}
close $out
report_stage trim $level_dir/reports/trim [list router_drc $router_drc pads_removed [llength $remove] pads_resized [llength $resize]]
stage_table $level_dir/reports
