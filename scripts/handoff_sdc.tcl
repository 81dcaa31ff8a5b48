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
# A set whose parasitics are the sign-off command's takes its reference
# on them too (REFERENCE_SPEF_<level>), so that the read-back of the set
# meets sign-off's own arrivals
if {[info exists ::env(REFERENCE_SPEF_$level)]} {
  set spef $::env(REFERENCE_SPEF_$level)
}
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
# The reference is taken in the functional mode for both modes. The tree
# is the same, and with scan_en held at its port the open timer passes no
# clock through the clock gates, which would leave their registers out of
# the mean.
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

# The grade's numbers (constraints/grades.sdc, grade from LGT_GRADE) are
# written into the text, and the line that reads them is left out.
source constraints/grades.sdc
set text [regsub -all -line {^\s*source\s+constraints/grades\.sdc\M.*\n} $text {}]
foreach name [array names lgt] {
  set text [string map [list "\$lgt($name)" $lgt($name)] $text]
}
if {[regexp {\$lgt\(} $text]} {
  error "handoff sdc: a grade value in $sdc is not in constraints/grades.sdc"
}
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
# Loads of scan_en
# ----------------------------------------------------------------------

# Shift files hold scan_en at its loads, not at its port, and leave the
# clock gates' SE pins free. With SE at 1 the open timer (OpenSTA 3.1.0)
# disables the gate's unconditional CLK to GCLK arc, the only one with a
# rising edge, because the condition of the kit's falling-only arc then
# holds. Every register behind a gate would be untimed. Each load takes
# the value that scan_en at 1 gives it through buffers and inverters, and
# the gates' SE checks, which that constant would disable, are disabled
# by name.
set scan_net [get_nets -quiet scan_en]
if {$scan_net eq ""} {
  error "handoff sdc: $level has no net scan_en"
}
set scan_held {0 {} 1 {}}
set scan_gates {}
set nets [list [list $scan_net 1]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net value
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend nets [list [get_nets -of_objects $output] [expr {$value ^ [get_property $lib_cell is_inverter]}]]
    } elseif {[string match ICG* [get_name $lib_cell]] && [get_property $pin name] eq "SE"} {
      lappend scan_gates [get_full_name $cell]
    } else {
      dict lappend scan_held $value [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------
# Rewritten constraints
# ----------------------------------------------------------------------

set generated {}
set budgets 0
set scan_loads 0
foreach line [split $text \n] {
  if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line]} {
    lappend generated \
      "# Generated: scan_en held at each of its loads but the SE pins of the" \
      "# clock gates, so that the open timer passes the clock through them."
    foreach value {1 0} {
      set pins [lsort -dictionary [dict get $scan_held $value]]
      if {[llength $pins]} {
        lappend generated "set_case_analysis $value \[get_pins \{"
        foreach pin $pins {
          lappend generated "  $pin"
        }
        lappend generated "\}\]"
        incr scan_loads [llength $pins]
      }
    }
    if {[llength $scan_gates]} {
      lappend generated "" \
        "# Generated: scan_en is static in shift, and a constant on the gates'" \
        "# SE pins would disable these checks." \
        "set_disable_timing -from CLK -to SE \[get_cells \{"
      foreach cell [lsort -dictionary $scan_gates] {
        lappend generated "  $cell"
      }
      lappend generated "\}\]"
    }
    continue
  }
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

if {$mode eq "shift" && !$scan_loads} {
  error "handoff sdc: $sdc does not hold scan_en at 1 on its port"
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
if {$mode eq "shift"} {
  set banner [linsert $banner end-1 \
    "# scan_en is held at 1 on each of its loads, not on its port, and the" \
    "# clock gates' SE checks are disabled by name, so that the open timer" \
    "# passes the clock through the gates (Integration Notes, section 2)."]
}
set body [lrange $generated [lsearch -regexp $generated {^\s*$}] end]
set file [open $out/$name w]
puts $file [join [concat $banner $body] \n]
close $file
if {$mode eq "shift"} {
  puts [format "%s: scan_en held at %d loads, SE checks of %d clock gates disabled" $name $scan_loads [llength $scan_gates]]
}
puts [format "%s: %d port budgets, references %s" $name $budgets \
  [join [lmap {name value} $references {format "%s %.2f/%.2f ps" [lindex $value 0] {*}[lrange $value 1 2]}] ", "]]
