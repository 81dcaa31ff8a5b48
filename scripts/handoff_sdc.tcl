# ----------------------------------------------------------------------
# handoff_sdc.tcl    Hand-off constraints with measured port references
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  BUILD  LEVEL (lgt_part or lgt_tile)  MODE (func or shift)
#   CORNER (slow, typical or fast)  OUT_DIR

source $::env(FLOW_DIR)/common/kit.tcl

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set build  $::env(BUILD)
set out    $::env(OUT_DIR)
set sdc    [expr {$mode eq "func" ? "constraints/$level.sdc" : "constraints/${level}_$mode.sdc"}]
set func_sdc constraints/$level.sdc
set netlist $build/$level/finish/$level.v
set spef    $build/$level/finish/$level.spef
set part_lib $build/lgt_part/abstract/lgt_part_$corner.lib

set inputs [list $sdc $func_sdc $netlist $spef]
if {$level eq "lgt_tile"} {
  lappend inputs $part_lib
}
foreach file $inputs {
  if {![file exists $file]} {
    error "handoff sdc: $file is missing"
  }
}
file mkdir $out

# ----------------------------------------------------------------------
# Timing session as sign-off builds it
# ----------------------------------------------------------------------

# The parasitics are read before the constraints, so that the reference
# is picked on the extracted tree, and again after them for the port loads.
# The reference is taken in the functional mode for both modes: the tree
# is the same, and with scan_en high the timer passes no clock through the
# clock gates, which would leave their registers out of the mean.
foreach file [kit_libs $corner] {
  read_liberty $file
}
if {$level eq "lgt_tile"} {
  read_liberty $part_lib
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------

# The constraints name one variable a clock, set by the mean-arrival
# helper to a register clock pin. Its late arrival serves the -max
# budgets and its early arrival the -min budgets.
set text [read [set in [open $sdc]]]
close $in
set references {}
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
  if {[get_clocks -quiet $clock] eq ""} {
    error "handoff sdc: $func_sdc has no clock $clock"
  }
  set options [at_mean_arrival $clock]
  set index [lsearch $options -reference_pin]
  if {$index < 0} {
    error "handoff sdc: no reference pin for $clock in $sdc"
  }
  set pin [lindex $options $index+1]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set references $name [list $clock $late $early [get_full_name $pin]]
}
if {![dict size $references]} {
  error "handoff sdc: $sdc sets no reference"
}

# ----------------------------------------------------------------------
# Rewritten constraints
# ----------------------------------------------------------------------

set generated {}
set budgets 0
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    lassign [dict get $references $name] clock late early pin
    lappend generated [format "# %s: reference %s, late %.2f ps, early %.2f ps" $clock $pin $late $early]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)(\s+.*)$} \
         $line -> indent command name bound budget rest]} {
    lassign [dict get $references $name] clock late early pin
    set arrival [expr {$bound eq "max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend generated [format "%s%s -clock %s -%s %.2f%s" $indent $command $clock $bound $value $rest]
    incr budgets
    continue
  }
  if {[regexp {at_mean_arrival|\{\*\}\$|sdc\.tcl} $line]} {
    error "handoff sdc: line not understood in $sdc: $line"
  }
  lappend generated $line
}

# Banner of the generated file
set name ${level}_${mode}_$corner.sdc
set banner [list \
  "# ----------------------------------------------------------------------" \
  "# $name    Generated: $sdc with measured port references" \
  "# ----------------------------------------------------------------------" \
  "" \
  "# Written by scripts/handoff_sdc.tcl from $sdc and the final layout" \
  "# ($level.v and $level.spef) at the $corner corner. Each port budget" \
  "# counts from the clock arrival at the register clock pin nearest the" \
  "# mean arrival, written here as a number: the late arrival is added to" \
  "# the -max input delays and taken from the -max output delays, the early" \
  "# arrival likewise for -min. Read it with the $corner corner's views only." \
  ""]
set body [lrange $generated [lsearch -regexp $generated {^\s*$}] end]
set file [open $out/$name w]
puts $file [join [concat $banner $body] \n]
close $file
puts [format "%s: %d port budgets, references %s" $name $budgets \
  [join [lmap {name value} $references {format "%s %.2f/%.2f ps" [lindex $value 0] {*}[lrange $value 1 2]}] ", "]]
