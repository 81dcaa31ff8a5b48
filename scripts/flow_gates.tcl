# ----------------------------------------------------------------------
# flow_gates.tcl    Pass or fail gates on a level's latest database
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  LEVEL_DIR  GATES_LEVEL  GATES_STAGE  GATES_ODB  GATES_OPEN
#   GATES_SDC  GATES_CHECK_SDC  GATES_STAGES  GATES_PENDING  GATES_OUT
# and LGT_GRADE where a speed grade is built

set level        $::env(GATES_LEVEL)
set stage        $::env(GATES_STAGE)
set odb          $::env(GATES_ODB)
set stage_report $::env(GATES_STAGES)
set pending_file $::env(GATES_PENDING)

# A grade's level goes by the name of its sign-off configuration
# (lgt_part_1g6_lp), in the sign-off keys and in the gates' own keys, so
# that no row of one grade covers another's gates.
set level_name $level
if {[info exists ::env(LGT_GRADE)] && $::env(LGT_GRADE) ne ""} {
  set level_name ${level}_$::env(LGT_GRADE)
}

source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set results {}
set counts [dict create passed 0 failed 0 skipped 0]

proc record {verdict gate text} {
  set word [dict get {pass PASS fail FAIL skip SKIP} $verdict]
  lappend ::results [format "%-4s  %-22s %s" $word $gate $text]
  dict incr ::counts [dict get {pass passed fail failed skip skipped} $verdict]
}

# A gate that stops with an error fails, and the others still run.
proc gate {name body} {
  if {[catch {uplevel 1 $body} message]} {
    record fail $name "could not run: [lindex [split $message \n] 0]"
  }
}

proc first_lines {items {count 5}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  expr {[llength $items] > $count ? "$shown and [expr {[llength $items] - $count}] more" : $shown}
}

# ----------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------

# The gates judge the constraints as sign-off reads them, so no port is
# freed here, and port windows count from the built tree where one is.
unset -nocomplain layout_free_ports layout_hold_ports
set ::clock_tree_built [expr {$stage in {cts groute route finish}}]
set routed [expr {$stage in {route finish}}]

$::env(GATES_OPEN) $odb $::env(GATES_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Messages of the first timing update stay out of the checks below
with_output_to_variable ignored { report_worst_slack -max }

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

gate "unconstrained ends" {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set count 0
  set ends {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> found]} {
      set count $found
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend ends $pin
    } elseif {[string trim $line] ne ""} {
      error "unparsed line of check_setup: $line"
    }
  }
  if {$count != [llength $ends]} {
    error "check_setup counts $count ends and lists [llength $ends]"
  }

  # Two kinds of listed ends are no timing ends of this mode: inputs that
  # drive nothing (the AHB bits that the registers ignore), and the scan
  # data pins at the head of a chain, whose checks hold only while
  # scan_en is high and which the shift mode times. Every other end fails.
  set unused {}
  set scan_data {}
  set open_ends {}
  foreach end $ends {
    set port [get_ports -quiet $end]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend unused $end
        continue
      }
    }
    if {[regexp {/SI$} $end] || [regexp {/scan_in\[\d+\]$} $end]} {
      lappend scan_data $end
      continue
    }
    lappend open_ends $end
  }
  puts "unconstrained ends: [llength $unused] unused inputs: $unused"
  puts "unconstrained ends: [llength $scan_data] scan data pins: $scan_data"
  set note "[llength $unused] unused inputs, [llength $scan_data] scan data pins timed in shift"
  if {[llength $open_ends] == 0} {
    record pass "unconstrained ends" "none ($note)"
  } else {
    record fail "unconstrained ends" "[llength $open_ends]: [first_lines $open_ends] ($note)"
  }
}

gate "constraints match" {
  set unmatched {}
  foreach sdc $::env(GATES_CHECK_SDC) {
    with_output_to_variable text { read_sdc $sdc }
    foreach line [split $text \n] {
      if {[regexp {not found} $line]} {
        lappend unmatched "[file tail $sdc]: [string trim $line]"
      }
    }
  }
  if {[llength $unmatched] == 0} {
    record pass "constraints match" "every object found in [llength $::env(GATES_CHECK_SDC)] files"
  } else {
    record fail "constraints match" "[llength $unmatched] unmatched: [first_lines $unmatched 3]"
  }
}

# ----------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------

gate "placement legal" {
  with_output_to_variable text { set failed [catch {check_placement -verbose} message] }
  set text [string trim $text]
  if {$failed || $text ne ""} {
    set first [lindex [split [expr {$text ne "" ? $text : $message}] \n] 0]
    record fail "placement legal" "check_placement: $first"
  } else {
    record pass "placement legal" "check_placement clean"
  }
}

# Macros lie inside the die. The rows leave the outline's outer row free,
# and the memory bands reach into it, so the core is no bound for them.
gate "macros" {
  set die [$block getDieArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] unplaced"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
              [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] outside the die"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
          min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    error "no macro in the database"
  } elseif {[llength $faults] == 0} {
    record pass "macros" "[llength $macros] placed inside the die, none overlapping"
  } else {
    record fail "macros" "[llength $faults] faults: [first_lines $faults 3]"
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

gate "supply grid" {
  set faults {}
  foreach net {VDD VSS} {
    with_output_to_variable text { set failed [catch {check_power_grid -net $net} message] }
    if {$failed || ![regexp {All shapes on net \S+ are connected} $text]} {
      lappend faults "$net: [lindex [split [string trim "$text $message"] \n] 0]"
    }
  }
  if {[llength $faults] == 0} {
    record pass "supply grid" "VDD and VSS connected"
  } else {
    record fail "supply grid" [join $faults "; "]
  }
}

gate "supply pins" {
  set pins 0
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] == 0} {
    record pass "supply pins" "$pins connected"
  } else {
    record fail "supply pins" "[llength $open] of $pins unconnected: [first_lines $open]"
  }
}

# ----------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------

# SLVT cells among the logic cells, that is every cell but fill, decap,
# taps and macros
gate "slvt share" {
  set limit $::env(GATES_SLVT_LIMIT)
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr logic
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
  set text [format "%.1f %% (%d of %d cells), limit %s %%" $share $slvt $logic $limit]
  if {$logic == 0} {
    record fail "slvt share" "no logic cells"
  } elseif {$share <= $limit} {
    record pass "slvt share" $text
  } else {
    record fail "slvt share" $text
  }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

gate "routed nets" {
  if {!$routed} {
    record skip "routed nets" "$stage database is not routed"
  } else {
    set nets 0
    set open {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr nets
      if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
      }
    }
    if {[llength $open] == 0} {
      record pass "routed nets" "$nets nets with wires"
    } else {
      record fail "routed nets" "[llength $open] of $nets without wires: [first_lines $open]"
    }
  }
}

# ----------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------

# Open items: key and reason a row. A missing list holds no items.
set pending {}
if {[file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*([^#\s]\S*)\s+(\S.*)$} $line -> key reason]} {
      lappend pending $key $reason
    }
  }
  close $in
}

# Row of the pending list that covers an item, by sign-off key
# (NAME:CHECK:ITEM, where a row without item covers every item) or by
# the project's own key
proc pending_row {item own} {
  foreach {key reason} $::pending {
    if {[string match $key $item] || [string match $key:* $item] || $key eq $own} {
      return [list $key $reason]
    }
  }
  return {}
}

# A row holds its gate to the figure that its reason starts with, a
# slack in ps or a count of violations. A reading worse than that figure
# fails, and so does a row that starts with no such figure.
proc judge {gate failed text item own value unit} {
  if {!$failed} {
    record pass $gate $text
    return
  }
  set row [pending_row $item $own]
  if {[llength $row] == 0} {
    record fail $gate "$text, not pending ($item or $own)"
    return
  }
  lassign $row key reason
  if {![regexp [format {^([-+]?[0-9]+(?:\.[0-9]+)?) %s\M} $unit] $reason -> figure]} {
    record fail $gate "$text, pending as $key without a figure in $unit"
  } elseif {$unit eq "ps" ? $value < $figure : $value > $figure} {
    record fail $gate "$text, worse than the $figure $unit pending as $key"
  } else {
    record pass $gate "$text, pending as $key at $figure $unit"
  }
}

# The table has a key column of 16 characters, then a column of 23 a
# stage. Values in the rows read here are short and never overrun.
proc stage_column {file stage} {
  if {[file mtime $file] < [file mtime $::odb]} {
    error "[file tail $file] is older than the database"
  }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set header [lsearch -inline -regexp $lines {^stage\s}]
  set stages [lrange $header 1 end]
  set index [lsearch -exact $stages $stage]
  if {$index < 0} {
    error "no column for stage $stage in [file tail $file]"
  }
  set column [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)} $line -> key]} {
      continue
    }
    set start [expr {17 + 23 * $index}]
    dict set column $key [string trim [string range $line $start [expr {$start + 21}]]]
  }
  return $column
}

gate "stage report" {
  set column [stage_column $stage_report $stage]
  record pass "stage report" "column $stage of [file tail $stage_report]"
}

gate "setup slack" {
  set value [dict get $column setup_wns]
  if {![regexp {^(-?[0-9.]+) ps \((\w+)\)$} $value -> slack corner]} {
    error "unparsed setup_wns: $value"
  }
  judge "setup slack" [expr {$slack < 0}] "$slack ps at $corner" \
    $level_name:slack:setup/func/$corner flow_setup_$level_name $slack ps
}

gate "hold slack" {
  set corners [lmap key [dict keys $column hold_wns_*] { string range $key 9 end }]
  if {[llength $corners] == 0} {
    error "no hold_wns row of a corner"
  }
  foreach corner $corners {
    set value [dict get $column hold_wns_$corner]
    if {![regexp {^(-?[0-9.]+) ps$} $value -> slack]} {
      error "unparsed hold_wns_$corner: $value"
    }
    judge "hold slack $corner" [expr {$slack < 0}] "$slack ps" \
      $level_name:slack:hold/func/$corner flow_hold_$level_name $slack ps
  }
}

gate "router drc" {
  set value [expr {[dict exists $column router_drc] ? [dict get $column router_drc] : "-"}]
  if {!$routed && $value eq "-"} {
    record skip "router drc" "$stage database is not routed"
  } elseif {![string is digit -strict $value]} {
    error "unparsed router_drc: $value"
  } else {
    judge "router drc" [expr {$value > 0}] "$value violations" $level_name:routing:rules flow_drc_$level_name \
      $value violations
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set summary [format "%d passed, %d failed, %d skipped" \
  [dict get $counts passed] [dict get $counts failed] [dict get $counts skipped]]
set out [open $::env(GATES_OUT) w]
puts $out "$level $stage: $odb"
puts $out [join $results \n]
puts $out $summary
close $out
puts [join $results \n]
puts $summary
exit [expr {[dict get $counts failed] > 0}]
