# ----------------------------------------------------------------------
# workload_power.tcl    Workload power of a saved stage
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

# Typical corner, as sign-off, with the memories' run-time view, whose
# placeholder clock energy is removed; sign-off adds the assumed 1.6 mW
# a memory on top, which the summary does too.
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
define_corners typical
foreach file [kit_libs typical] {
  if {![string match *fakeregfile* $file]} {
    read_liberty -corner typical $file
  }
}
read_liberty -corner typical $::env(SRAM_VIEW)
read_db $level_dir/$stage/$design.odb
finish_open $level_dir/synth/$design.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Wires as the stage sees them
# ----------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $clock_wire_layer
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  groute {
    set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef $level_dir/$stage/$design.spef
  }
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set report $level_dir/reports/${stage}_power.txt
set_power_activity -pins [get_pins -hierarchical $power_macro_outputs] -activity $power_macro_activity
power_on_workload $power_vcd $power_scope $report

set block [ord::get_db_block]
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr memories
  }
}
set corner [sta::find_corner typical]
set power [sta::design_power $corner]
set out [open $level_dir/reports/${stage}_power_summary.txt w]
puts $out [format "%-14s %10s %10s %10s %10s" class internal switching leakage total]
foreach {name index} {sequential 4 combinational 8 clock 12 macro 16 total 0} {
  lassign [lrange $power $index [expr {$index + 3}]] internal switching leakage total
  puts $out [format "%-14s %10.4f %10.4f %10.4f %10.4f" $name [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $out [format "%-14s %43.4f" "with memories" [expr {[lindex $power 3] * 1e3 + $memories * $power_sram_assumed_mw}]]
close $out
