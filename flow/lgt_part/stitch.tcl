# ----------------------------------------------------------------------
# stitch.tcl    Scan chains stitched by location
# ----------------------------------------------------------------------

# Sourced by place.tcl after global placement. SDFH has only QN, so every
# hop inverts: a chain of odd length returns scan_in inverted at scan_out.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Net on a pin, made when the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# A port buffer from net FROM to net TO, set at LOCATION for legalization
# and kept, as the floorplan keeps the others
proc chain_buffer {name from to location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  lassign $location x y
  set y [expr {min($y, $::die_top - $::kit_row)}]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  set_dont_touch $name
  return $buffer
}

set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# Placement may have sized the twins, so every SDFH counts
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    error "stitch: SI of [$inst getName] is already on [[$si getNet] getName]"
  }
  lappend flops [list $inst {*}[centre $inst]]
}
if {[llength $flops] > $scan_chains * $scan_chain_limit} {
  error "stitch: [llength $flops] scan flops need more than $scan_chains chains of $scan_chain_limit"
}

# Clock gates test on scan_en, through buffers and pairs of inverters
proc buffered_source {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[$driver findITerm A] getNet]
  }
  expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [buffered_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "stitch: clock gate [$inst getName] does not test on scan_en"
  }
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# The chains take equal shares of the flops from west to east. Each share
# is cut into an even number of lanes about scan_lane_width wide, run
# north to south and back, so that a chain starts and ends at the north
# edge, where its pins are.
set by_x [lsort -real -index 1 $flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set share [lrange $by_x $first $last]
  set span  [expr {[lindex $share end 1] - [lindex $share 0 1]}]
  set lanes [expr {max(2, 2 * round($span / $scan_lane_width / 2))}]

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set part [lrange $share [expr {$lane * [llength $share] / $lanes}] \
      [expr {($lane + 1) * [llength $share] / $lanes - 1}]]
    if {$lane % 2 == 0} {
      set part [lsort -real -decreasing -index 2 $part]
    } else {
      set part [lsort -real -index 2 $part]
    }
    lappend order {*}$part
  }
  lappend chains $order
}

# ----------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------

set record [open $level_dir/reports/scan_chains.tsv w]
puts $record "chain\tposition\tflop"
set summary {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  # Chain input: scan_in through a buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  chain_buffer "scan_in_buffer$chain" $in_net $previous [pin_centre $in_port]

  set length 0.0
  lassign [pin_centre $in_port] last_x last_y
  set position 0
  foreach entry $order {
    lassign $entry inst x y
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_chain${chain}_q$position"]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $record "$chain\t$position\t[$inst getName]"
    incr position
  }

  # Chain output: the tie that held scan_out low gives way to a buffer
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
      error "stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  chain_buffer "scan_out_buffer$chain" $previous $out_net [pin_centre $out_port]
  lassign [pin_centre $out_port] x y
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]

  set inverts [expr {[llength $order] % 2 ? "yes" : "no"}]
  lappend summary [format "chain %d  %4d flops  %7.0f um  scan_out inverts scan_in: %s" \
    $chain [llength $order] $length $inverts]
}
close $record

set out [open $level_dir/reports/scan_chains.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
