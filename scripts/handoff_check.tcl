# ----------------------------------------------------------------------
# handoff_check.tcl    Timing read-back of the hand-off set
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  HANDOFF_DIR  LEVEL  MODE  CORNER  OUT_DIR

source $::env(FLOW_DIR)/common/kit.tcl

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set set_dir $::env(HANDOFF_DIR)
set dir    $set_dir/$level
set sdc    $dir/${level}_${mode}_$corner.sdc
set spef   $dir/$level.spef

set inputs [list $dir/$level.v $spef $sdc]
if {$level eq "lgt_tile"} {
  lappend inputs $set_dir/lgt_part/lgt_part.lef $set_dir/lgt_part/lgt_part_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    error "handoff check: $file is missing"
  }
}

# ----------------------------------------------------------------------
# Views from the hand-off set and the kit
# ----------------------------------------------------------------------

read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
foreach file [kit_libs $corner] {
  read_liberty $file
}
if {$level eq "lgt_tile"} {
  read_lef $set_dir/lgt_part/lgt_part.lef
  read_liberty $set_dir/lgt_part/lgt_part_$corner.lib
}
read_verilog $dir/$level.v
link_design $level
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------
# Worst slack by check
# ----------------------------------------------------------------------

# Endpoints are sorted as sign-off reports them: output ports apart from
# register and macro pins, asynchronous clears apart from data.
proc endpoint_class {pathend delay} {
  set pin [get_property $pathend endpoint]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [expr {$delay eq "max" ? "output_setup" : "output_hold"}]
  }
  if {[regexp {/(RESETN|SETN)$} $name]} {
    return [expr {$delay eq "max" ? "recovery" : "removal"}]
  }
  return [expr {$delay eq "max" ? "setup" : "hold"}]
}

set worst {}
foreach delay {max min} {
  foreach pathend [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set class [endpoint_class $pathend $delay]
    set slack [get_property $pathend slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [get_property $pathend startpoint]] \
        [get_full_name [get_property $pathend endpoint]]]
    }
  }
}

# ----------------------------------------------------------------------
# Registers without a clock
# ----------------------------------------------------------------------

# A register clock pin that no rising clock edge reaches is untimed, as
# behind a clock gate that the timer takes as closed.
set untimed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend untimed [get_full_name $pin]
  }
}

set file [open $::env(OUT_DIR)/${level}_${mode}_$corner.tsv w]
dict for {class found} $worst {
  puts $file [join [concat $level $mode $corner $class $found] \t]
}
puts $file [join [list $level $mode $corner untimed_registers [llength $untimed] \
  [expr {[llength $untimed] ? [lindex $untimed 0] : "-"}] -] \t]
close $file
