# ----------------------------------------------------------------------
# metal_load.tcl    The routed metal revision as the route stage
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   METAL_ROUTED  PART_ABSTRACT  LEVEL_DIR

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set ::clock_tree_built 1
define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_libs $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner [dict get $part_libs $corner]
}
read_physical
read_lef $part_lef
read_def $::env(METAL_ROUTED)
finish_open $level_dir/synth/$design.sdc
after_open_tile
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $level_dir/reports/metal

# The spares and their ties stay held, as in the base
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

save_stage $level_dir/route $design
time_routed_wires $level_dir/route/$design.spef
report_tile_stage metal_route $reports/route

set used {}
set record [open $reports/spares_used.txt]
gets $record
while {[gets $record line] > 0} {
  lappend used [lindex [split $line \t] 2]
}
close $record
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $outputs -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/setup_through.txt
report_checks -path_delay min -corner fast -through $outputs -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/hold_through.txt
