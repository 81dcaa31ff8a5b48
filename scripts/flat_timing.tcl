# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the tile across both levels
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  LEVEL_DIR  PART_FINISH  FLAT_DIR  FLAT_MODE (func or shift)
#   FLAT_CORNER (slow or fast)  FLAT_SDC (the top's constraints of the mode
#   and corner, with the port references written as numbers)
# and if not empty:
#   FLAT_PERIOD  clk period in ps in place of the constraints' own

source $::env(FLOW_DIR)/common/kit.tcl

set top      lgt_tile
set part     lgt_part
set parts    {u_part_w0 u_part_w1 u_part_w2 u_part_w3 u_part_e0 u_part_e1 u_part_e2 u_part_e3}
set corner   $::env(FLAT_CORNER)
set corners  [list $corner]
set mode     $::env(FLAT_MODE)
set out      $::env(FLAT_DIR)/$mode
set sdc      $::env(FLAT_SDC)

set top_netlist  $::env(LEVEL_DIR)/finish/$top.v
set top_spef     $::env(LEVEL_DIR)/finish/$top.spef
set part_netlist $::env(PART_FINISH)/$part.v
set part_spef    $::env(PART_FINISH)/$part.spef
foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}
file mkdir $out

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Every partition instance is linked to the partition's final netlist, so
# that no Liberty view of it takes part.
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_libs $corner] {
    read_liberty -corner $corner $file
  }
}
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $top

foreach name $parts {
  if {[get_cells -quiet $name] eq ""} {
    error "flat timing: $top has no instance $name"
  }
}

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# One extraction serves every corner, as the kit has one set of rules.
proc read_top_spef {} {
  foreach corner $::corners {
    read_spef -corner $corner $::top_spef
  }
}
read_top_spef
foreach corner $corners {
  foreach name $parts {
    read_spef -corner $corner -path $name $part_spef
  }
}

# One corner a session: the port budgets count from the clock arrival
# that the top's own timing takes at this corner, written into the
# constraints as numbers. The top's SPEF is read again, since the loads
# of its ports come later.
read_sdc $sdc
read_top_spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# scan_en in shift
# ----------------------------------------------------------------------

# The hand-off shift constraints hold scan_en at the top's loads, the
# partitions' scan_en pins among them, and from those pins the constant
# reaches the SE pins of the partitions' clock gates. With SE at 1 the
# open timer turns off the gate's only rising CLK to GCLK arc and leaves
# every register behind it without a clock. The hold is therefore moved
# to the leaf loads of both levels, as the hand-off constraints do at
# one: each load but a gate's SE pin takes the value that scan_en at 1
# gives it through buffers and inverters, and the gates' SE checks are
# disabled by name.
set scan_loads    0
set scan_released 0
set scan_gates    {}
if {$mode eq "shift"} {
  set scan_net [get_nets -quiet scan_en]
  if {[get_ports -quiet scan_en] eq "" || $scan_net eq ""} {
    error "flat timing: $top has no port and net scan_en"
  }
  unset_case_analysis [get_ports scan_en]
  set nets [list [list $scan_net 1]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net value
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        unset_case_analysis $pin
        incr scan_released
        lappend nets [list [get_nets [get_full_name $pin]] $value]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend nets [list [get_nets -of_objects $output] [expr {$value ^ [get_property $lib_cell is_inverter]}]]
      } elseif {[string match ICG* [get_name $lib_cell]] && [get_property $pin name] eq "SE"} {
        lappend scan_gates $cell
      } else {
        set_case_analysis $value $pin
        incr scan_loads
      }
    }
  }
  if {!$scan_loads} {
    error "flat timing: scan_en reaches no load"
  }
  if {[llength $scan_gates]} {
    set_disable_timing -from CLK -to SE $scan_gates
  }
}

# The memories have one typical view; the partition's constraints derate
# them by 10 %, and so does this run.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# A shorter clk period, to see the check fail
set period [get_property [get_clocks clk] period]
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  set period $::env(FLAT_PERIOD)
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

# A driver without parasitics counts only where its net has loads;
# unused memory outputs and carry outputs drive nothing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set floating 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {Found *} $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr floating
  } else {
    lappend unannotated $name
  }
}

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

proc in_partitions {objects} {
  lmap object $objects {
    expr {[string match u_part_* [get_full_name $object]] ? $object : [continue]}
  }
}
proc outside_partitions {objects} {
  lmap object $objects {
    expr {[string match u_part_* [get_full_name $object]] ? [continue] : $object}
  }
}

set registers      [all_registers -cells]
set part_registers [in_partitions $registers]
set top_registers  [outside_partitions $registers]
set part_inputs    {}
set part_outputs   {}
foreach name $parts {
  lappend part_inputs  {*}[get_pins $name/code_in*] {*}[get_pins $name/psum_in*] \
    {*}[get_pins $name/act_in*] {*}[get_pins $name/bld_in*] {*}[get_pins $name/scan_in*]
  lappend part_outputs {*}[get_pins $name/code_out*] {*}[get_pins $name/psum_out*] \
    {*}[get_pins $name/act_out*] {*}[get_pins $name/bld_out*] {*}[get_pins $name/scan_out*]
}
# Name, then the options of report_checks that pick its paths. Every
# class is judged.
set classes [list \
  registers    [list -from $registers -to $registers] \
  top_to_part  [list -from $top_registers -through $part_inputs -to $part_registers] \
  part_to_top  [list -from $part_registers -through $part_outputs -to $top_registers] \
  part_to_part [list -from $part_registers -through $part_inputs -to $part_registers] \
  from_ports   [list -from [all_inputs]] \
  to_ports     [list -to [all_outputs]]]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc worst {check corner options} {
  set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 {*}$options]
  set found {}
  foreach end $ends {
    set value [get_property $end slack]
    if {![llength $found] || $value < [lindex $found 0]} {
      set found [list $value [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# Every register in use takes the rising edge of its clock, so a clock
# pin without a rising arrival has no clock. A falling-edge register
# would be counted here too and fail the run.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}

set failed {}
if {![llength $clock_pins]} {
  lappend failed "no register clock pin"
}
if {[llength $unclocked]} {
  lappend failed "[llength $unclocked] of [llength $clock_pins] register clock pins without a clock"
}
set rows {}
foreach {check delay} {setup max hold min} {
  foreach {class options} $classes {
    set found [worst $delay $corner $options]
    if {![llength $found]} {
      lappend failed "no $check path in $class"
      lappend rows [list $check $class - - -]
      continue
    }
    lassign $found slack from to
    lappend rows [list $check $class [format %.1f $slack] $from $to]
    if {$slack < 0} {
      lappend failed [format "%s %s %.1f ps" $check $class $slack]
    }
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 {*}$options > $out/${check}_${corner}_$class.txt
  }
}

set summary [open $out/summary_$corner.txt w]
puts $summary "Flat timing of $top, $mode mode, $corner corner, with the final netlist and parasitics of $part in [llength $parts] instances"
puts $summary "Netlist and parasitics of $top from $::env(LEVEL_DIR)/finish"
puts $summary [format "clk period %.1f ps; constraints %s" $period [file tail $sdc]]
if {$mode eq "shift"} {
  puts $summary [format "scan_en held at %d leaf loads, released at %d partition pins, SE checks of %d clock gates disabled" \
    $scan_loads $scan_released [llength $scan_gates]]
}
puts $summary [format "register clock pins: %d, %d without a clock" [llength $clock_pins] [llength $unclocked]]
foreach name [lrange $unclocked 0 9] {
  puts $summary "  $name"
}
puts $summary "Worst slack in ps by path class, every class judged"
puts $summary ""
set columns "%-6s %-13s %9s  %s"
puts $summary [format $columns check class slack "worst path"]
foreach row $rows {
  lassign $row check class slack from to
  puts $summary [format $columns $check $class $slack [expr {$slack eq "-" ? "none" : "$from -> $to"}]]
}
puts $summary ""
puts $summary "drivers without parasitics: [llength $unannotated] with loads, $floating without"
foreach name [lrange $unannotated 0 9] {
  puts $summary "  $name"
}
if {[llength $unannotated]} {
  lappend failed "[llength $unannotated] loaded drivers without parasitics"
}
puts $summary ""
puts $summary [expr {[llength $failed] ? "FAIL: [join $failed {, }]" : "PASS"}]
close $summary

if {[llength $failed]} {
  error "flat timing: [join $failed {, }]"
}
