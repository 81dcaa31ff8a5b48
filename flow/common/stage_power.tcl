# ----------------------------------------------------------------------
# stage_power.tcl    Power of a layout stage on simulated activity
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   POWER_STAGE  POWER_ACTIVITY  POWER_SCOPE  POWER_SRAM_VIEW
#   POWER_SRAM_MW  POWER_MIN_ANNOTATED  POWER_OUT

source $::env(FLOW_DIR)/$::env(POWER_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

set stage    $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set dir      $::env(POWER_OUT)
file mkdir $dir

proc stop {message} {
  puts "ERROR: stage_power: $message"
  exit 1
}

if {$stage ni {place groute finish}} {
  stop "no estimate for stage '$stage'"
}
if {![file readable $activity]} {
  stop "no activity file $activity"
}

# ----------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------

# The SRAM's run-time view, without its placeholder clock energy,
# stands in for the kit's view.
set kit_macro_libs [list $::env(POWER_SRAM_VIEW)]

set ::clock_tree_built [expr {$stage ne "place"}]
open_stage $level_dir/$stage/$design.odb $level_dir/synth/$design.sdc {typical slow}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer

switch $stage {
  place {
    estimate_parasitics -placement -spef_file $dir/estimate.spef
  }
  groute {
    # From the guides that the stage saved, so that the wires are the
    # stage's own and not a new route of the repaired netlist
    estimate_parasitics -global_routing -spef_file $dir/estimate.spef
    report_wire_length -summary -global_route > $dir/wire_layers.txt
  }
  finish {
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $level_dir/finish/$design.spef
    }
    report_wire_length -summary -detailed_route > $dir/wire_layers.txt
  }
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $activity

# The report counts the pins by the origin of their activity. A pin
# counts as annotated when a file or a pin setting gave it its own.
set pins 0
set annotated 0
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin in {saif vcd user}} {
      incr annotated $count
    }
  } elseif {[string trim $line] ne ""} {
    stop "unread line in the annotation report: $line"
  }
}
set out [open $dir/annotation.txt w]
puts $out $text
close $out
if {$pins == 0} {
  stop "no pin count in the annotation report"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "annotated %.1f %% of %d pins from %s" $share $pins $activity]
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  stop [format "activity annotates %.1f %% of the pins, under %s %%" $share $::env(POWER_MIN_ANNOTATED)]
}

# ----------------------------------------------------------------------
# Power by class
# ----------------------------------------------------------------------

set corner [sta::find_corner typical]
set classes {total sequential combinational clock macro pad}
set values [sta::design_power $corner]
foreach class $classes {
  lassign [lrange $values 0 3] internal switching leakage total
  set values [lrange $values 4 end]
  dict set power $class [list $internal $switching $leakage $total]
}

set block [ord::get_db_block]
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr memories
  }
}
set sram_mw [expr {$memories * $::env(POWER_SRAM_MW)}]

proc milliwatts {class index} {
  expr {1e3 * [lindex [dict get $::power $class] $index]}
}

set figures [dict create \
  power_mw               [expr {[milliwatts total 3] + $sram_mw}] \
  internal_power_mw      [milliwatts total 0] \
  switching_power_mw     [milliwatts total 1] \
  leakage_power_mw       [milliwatts total 2] \
  clock_power_mw         [milliwatts clock 3] \
  sequential_power_mw    [milliwatts sequential 3] \
  combinational_power_mw [milliwatts combinational 3] \
  macro_power_mw         [expr {[milliwatts macro 3] + $sram_mw}] \
  pad_power_mw           [milliwatts pad 3] \
  sram_added_mw          $sram_mw \
  annotated_percent      $share]

# Figures in the form that the power breakdown reads
set out [open $dir/report.json w]
puts $out "\{\n \"stage\": \"$stage\",\n \"figures\": \{"
set lines {}
dict for {name value} $figures {
  lappend lines [format "  \"%s\": %.6f" $name $value]
}
puts $out [join $lines ",\n"]
puts $out " \}\n\}"
close $out

set out [open $dir/summary.txt w]
puts $out [format "%-24s %s" stage $stage]
dict for {name value} $figures {
  puts $out [format "%-24s %.3f" $name $value]
}
close $out

# ----------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------

set out [open $dir/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $corner] internal switching leakage total
  puts $out [join [list [get_full_name $inst] $cell $internal $switching $leakage $total] \t]
}
close $out

# ----------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -format end -digits 1 > $dir/setup_ends.txt

set in [open $dir/summary.txt]
puts [read $in]
close $in
