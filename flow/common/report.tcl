# ----------------------------------------------------------------------
# report.tcl    Stage reports: area, cells, flavours, timing
# ----------------------------------------------------------------------

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}
}

# Counts and areas of the placed design, as a dict
proc design_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set figures [dict create cells 0 registers 0 ties 0 slvt 0 lvt 0 rvt 0 taps 0 \
    cell_area 0.0 tap_area 0.0 macro_area 0.0]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set die [$block getDieArea]
  dict set figures width     [expr {double([$die dx]) / $dbu}]
  dict set figures height    [expr {double([$die dy]) / $dbu}]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {![physical_only $master]} {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[string match *_SL $name]} {
        dict incr figures slvt
      } elseif {[string match *_L $name]} {
        dict incr figures lvt
      } else {
        dict incr figures rvt
      }
      if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
        dict incr figures registers
      }
      if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        dict incr figures ties
      }
    }
  }

  set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
  dict set figures utilization [expr {100.0 * $used / [dict get $figures core_area]}]
  dict set figures slvt_share  [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]
  return $figures
}

# Global-route overflow as the count of congested places in the router's
# report file, which it leaves empty or unwritten when there are none
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set text [read $in]
  close $in
  regexp -all {violation type} $text
}

# Names of the corners loaded in the session
proc session_corners {} {
  lmap scene [sta::scenes] { $scene name }
}

# Summary, worst paths and limit checks of a stage, into DIR. EXTRA is a
# dict of further figures of the stage, such as overflow, with units.
proc report_stage {stage dir {extra {}}} {
  file mkdir $dir
  set figures [design_figures]
  set corners [session_corners]
  set setup_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]

  set setup_wns [worst_slack -max -corner $setup_corner]
  set setup_tns [total_negative_slack -max -corner $setup_corner]
  set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

  set summary [open $dir/summary.txt w]
  puts $summary [format "%-16s %s" stage $stage]
  puts $summary [format "%-16s %.3f x %.3f um" outline [dict get $figures width] [dict get $figures height]]
  puts $summary [format "%-16s %d" cells [dict get $figures cells]]
  puts $summary [format "%-16s %d" registers [dict get $figures registers]]
  puts $summary [format "%-16s %d" ties [dict get $figures ties]]
  puts $summary [format "%-16s %d" taps [dict get $figures taps]]
  puts $summary [format "%-16s %.1f um2" cell_area [dict get $figures cell_area]]
  puts $summary [format "%-16s %.1f um2" macro_area [dict get $figures macro_area]]
  puts $summary [format "%-16s %.1f %%" utilization [dict get $figures utilization]]
  puts $summary [format "%-16s %.1f %% (%d cells)" slvt_share [dict get $figures slvt_share] [dict get $figures slvt]]
  puts $summary [format "%-16s %.1f ps (%s)" setup_wns $setup_wns $setup_corner]
  puts $summary [format "%-16s %.1f ps (%s)" setup_tns $setup_tns $setup_corner]
  puts $summary [format "%-16s %.1f ps" hold_wns $hold_wns]
  puts $summary [format "%-16s %.1f ps" hold_tns $hold_tns]
  foreach corner $corners {
    puts $summary [format "%-16s %.1f ps" hold_wns_$corner [worst_slack -min -corner $corner]]
    puts $summary [format "%-16s %.1f ps" hold_tns_$corner [total_negative_slack -min -corner $corner]]
  }
  dict for {name value} $extra {
    puts $summary [format "%-16s %s" $name $value]
  }
  close $summary

  report_checks -path_delay max -corner $setup_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths.txt
  report_checks -path_delay max -corner $setup_corner -group_path_count 200 -format end -digits 1 > $dir/setup_ends.txt
  foreach corner $corners {
    set file [expr {$corner eq "fast" ? "hold_paths.txt" : "hold_paths_$corner.txt"}]
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $dir/$file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt

  set in [open $dir/summary.txt]
  puts [read $in]
  close $in
}

# One table of the summaries under DIR, a column a stage in the order
# in which they were written
proc stage_table {dir} {
  set files [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $dir/*/summary.txt]]
  set rows {}
  set columns {}
  foreach file $files {
    set in [open $file]
    set column [dict create]
    foreach line [split [read $in] \n] {
      if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
        dict set column $key $value
        if {$key ni $rows} {
          lappend rows $key
        }
      }
    }
    close $in
    lappend columns $column
  }
  set table [open $dir/stages.txt w]
  foreach key $rows {
    set line [format "%-16s" $key]
    foreach column $columns {
      append line [format " %-22s" [expr {[dict exists $column $key] ? [dict get $column $key] : "-"}]]
    }
    puts $table [string trimright $line]
  }
  close $table
}

# ----------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------

# With a workload VCD from make, the steps price its power where the
# level's settings give it a weight
proc power_workload_start {stage} {
  if {![info exists ::power_vcd] || $::power_vcd eq "" || $stage ni $::power_stages} {
    return
  }
  power_test_start $::power_vcd $::power_scope

  # Outputs of the memories have no function in their views, so the play
  # would have them move at random a tenth of the cycles. Their measured
  # rate keeps placement from stretching the read data's wires.
  if {[info exists ::power_macro_outputs]} {
    set_power_activity -pins [get_pins -hierarchical $::power_macro_outputs] -activity $::power_macro_activity
  }
  if {$::power_area_per_power > 0} {
    set_opt_config -area_per_power $::power_area_per_power -spend_slack 1
  }
}
