# ----------------------------------------------------------------------
# place.tcl    Top placement, ties, scan chains and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

open_tile $level_dir/scan/$design.odb $level_dir/synth/$design.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out     $level_dir/place
set reports $level_dir/reports
file mkdir $out

# ----------------------------------------------------------------------
# Layers and wires
# ----------------------------------------------------------------------

# The top routes M1 to M7; over the partitions only M7 is free.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set part_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
  }
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed
estimate_parasitics -placement
report_tile_stage place_global $reports/place_global

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

if {[info exists spare_points]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  insert_spares
}

# ----------------------------------------------------------------------
# Partition ties
# ----------------------------------------------------------------------

# Synthesis leaves one tie for every unused partition input. Each edge of
# a partition gets its own ties instead, one for each group of nearby
# pins, in the clock strip right above the channel. Their wires run down
# the channel on M5, as the channels have no rows. Repair would give each
# pin a tie and a buffer of its own up in the strip, so the ties are held
# with dont_touch, and they are fixed, since improving the placement
# would draw them over the partitions and their wires onto M7.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] in $::tie_masters} {
      return $iterm
    }
  }
  return ""
}

# Orientation of the row at a place, which a cell put there by hand takes
proc row_orient {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  error "place: no row at [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

# The nearest place to x in the row at y where a cell of this width
# overlaps no fixed cell, such as a tap
proc free_site {x y width} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] == $y && ![[$inst getMaster] isBlock]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  for {set step 0} {$step < 100} {incr step} {
    foreach candidate [list [expr {$x + $step * $::site_step}] [expr {$x - $step * $::site_step}]] {
      set free 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  error "place: no free site near [expr {$x / $::dbu}] um in the row at [expr {$y / $::dbu}] um"
}

set tie_masters [list [$db findMaster [lindex $kit_tie_low 0]] [$db findMaster [lindex $kit_tie_high 0]]]
set strip_row   [expr {$part_top + round($kit_row * $dbu)}]
set site_step   [expr {round($kit_site_step * $dbu)}]
set channel_mid [expr {round($channel_width * $dbu / 2)}]

set old_ties {}
set new_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set edges  [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [tie_driver $net]
    if {$driver eq ""} continue
    set box  [$iterm getBBox]
    set side [expr {[$box xMin] < $centre ? "west" : "east"}]
    dict lappend edges [list $side [[[$driver getInst] getMaster] getName] [$driver getMTerm]] \
      [list [$box yMin] [$box xMin] $iterm]
    dict set old_ties [$driver getInst] 1
  }

  set slot 0
  dict for {key pins} $edges {
    lassign $key side master_name mterm
    set pins [lsort -integer -index 0 $pins]
    set edge_x [lindex [lindex $pins 0] 1]
    set x [expr {$side eq "west" ? $edge_x - $channel_mid : $edge_x + $channel_mid}]
    set x [expr {($x / $site_step) * $site_step}]

    # The end margins may be a little narrower than half a channel
    set die   [$block getDieArea]
    set width [[$db findMaster $master_name] getWidth]
    set x [expr {max([$die xMin], min($x, (([$die xMax] - $width) / $site_step) * $site_step))}]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      # The net takes a name of its own: a netlist may not give a cell and
      # a wire the same name
      set name "tie_[$inst getName]_${side}_[expr {$first / $tie_group}]"
      set tie  [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net  [odb::dbNet_create $block ${name}_out]
      [$tie findITerm [$mterm getName]] connect $net
      foreach pin [lrange $pins $first [expr {$first + $tie_group - 1}]] {
        [lindex $pin 2] disconnect
        [lindex $pin 2] connect $net
      }
      set y [expr {$strip_row + $slot * round($kit_row * $dbu)}]
      $tie setOrient [row_orient $x $y]
      $tie setLocation [free_site $x $y [[$tie getMaster] getWidth]] $y
      $tie setPlacementStatus FIRM
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets ${name}_out]
      incr slot
      incr new_ties
    }
  }
}

foreach inst [dict keys $old_ties] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}
puts "place: $new_ties ties at the partition edges"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chains 32 to 38 take the clk registers in strips of equal count from
# west to east, chain 39 the hclk registers. Each chain runs down the
# western half of its strip and back up the eastern half, so that both
# of its ends lie near its ports on the north edge. SDFH has only QN, so
# every register inverts the data shifted through it.
proc scan_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre_x {inst} { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }
proc centre_y {inst} { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }

proc stitch {chain registers} {
  set block  [ord::get_db_block]
  set ranked [lsort -integer -index 0 [lmap inst $registers { list [centre_x $inst] $inst }]]
  set half   [expr {[llength $ranked] / 2}]
  set down   [lmap pair [lrange $ranked 0 [expr {$half - 1}]] { list [centre_y [lindex $pair 1]] [lindex $pair 1] }]
  set up     [lmap pair [lrange $ranked $half end] { list [centre_y [lindex $pair 1]] [lindex $pair 1] }]
  set order  [concat \
    [lmap pair [lsort -integer -decreasing -index 0 $down] { lindex $pair 1 }] \
    [lmap pair [lsort -integer -index 0 $up] { lindex $pair 1 }]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # The scan output was tied low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
      error "place: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  $port connect $previous
  odb::dbNet_destroy $tied
  return [lmap inst $order { $inst getName }]
}

set core_registers [lsort -integer -index 0 [lmap inst [scan_registers clk] { list [centre_x $inst] $inst }]]
set core_registers [lmap pair $core_registers { lindex $pair 1 }]
set per_chain [expr {int(ceil(double([llength $core_registers]) / [llength $core_chains]))}]

set chains [dict create]
foreach chain $core_chains {
  set index [expr {$chain - [lindex $core_chains 0]}]
  set part  [lrange $core_registers [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  dict set chains $chain [stitch $chain $part]
}
dict set chains $fabric_chain [stitch $fabric_chain [scan_registers hclk]]

file mkdir $reports/place
set record [open $reports/place/scan_chains.tsv w]
puts $record "chain\tposition\tflop"
dict for {chain names} $chains {
  puts [format "place: chain %2d, %4d registers" $chain [llength $names]]
  set position 0
  foreach name $names {
    puts $record "$chain\t$position\t$name"
    incr position
  }
}
close $record

# ----------------------------------------------------------------------
# Ports and repair
# ----------------------------------------------------------------------

# Every port that switches gets its own buffer.
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_tile_stage place_repair $reports/place_repair

repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $out $design

# ----------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------

# A trial global route of a copy tells whether the slab, the strip and
# the channels can carry their wires. It changes nothing.
set congestion $reports/place/congestion.rpt
file delete $congestion
trial_route $congestion

# ----------------------------------------------------------------------
# Tile figures
# ----------------------------------------------------------------------

# Slab use: the top's cells below the strip over the slab's rows, taps
# included, and the share of each half's units that stands in it.
set slab_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $part_top} {
    set slab_area [expr {$slab_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set slab_used 0.0
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $part_top} {
    set slab_used [expr {$slab_used + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set names [split [$inst getName] .]
  if {[llength $names] > 1} {
    set north [expr {[$box yMin] + [$box yMax] > $part_top}]
    dict incr units "[lindex $names 0] $north"
  }
}
proc half_share {units half wanted} {
  set in 0
  set all 0
  dict for {key count} $units {
    lassign $key unit north
    if {$unit in $wanted} {
      incr all $count
      if {$north == $half} {
        incr in $count
      }
    }
  }
  expr {100.0 * $in / max(1, $all)}
}

report_tile_stage place $reports/place [list \
  overflow         [route_overflow $congestion] \
  slab_utilization [format "%.1f %%" [expr {100 * $slab_used / $slab_area}]] \
  south_units      [format "%.1f %% in the south half" [half_share $units 0 $south_units]] \
  north_units      [format "%.1f %% in the north half" [half_share $units 1 $north_units]]]
stage_table $reports

set report [open $reports/place/units.txt w]
puts $report [format "%-24s %8s %8s" unit south north]
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]] {
  set south [expr {[dict exists $units "$unit 0"] ? [dict get $units "$unit 0"] : 0}]
  set north [expr {[dict exists $units "$unit 1"] ? [dict get $units "$unit 1"] : 0}]
  puts $report [format "%-24s %8d %8d" $unit $south $north]
}
close $report

# Worst paths into the partitions (codes, activations, build control)
# and out of them (sums)
set part_inputs {}
set part_sums   {}
foreach name [concat $west_parts $east_parts] {
  lappend part_inputs {*}[get_pins $name/code_in*] {*}[get_pins $name/act_in*] {*}[get_pins $name/bld_in*]
  lappend part_sums   {*}[get_pins $name/psum_out*]
}
report_checks -path_delay max -corner slow -to $part_inputs -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/place/to_partitions.txt
report_checks -path_delay max -corner slow -through $part_sums -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/place/from_partitions.txt
