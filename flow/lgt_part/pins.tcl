# ----------------------------------------------------------------------
# pins.tcl    Partition pin plan on the edge tracks
# ----------------------------------------------------------------------

# Sourced by floorplan.tcl once the die and tracks exist. A bus bit that
# passes through enters and leaves at the same height, one slot apart, so
# that identical neighbours connect straight across the channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------
# Tracks and stripe keep-outs
# ----------------------------------------------------------------------

proc layer_tracks {layer} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dir [[[ord::get_db_tech] findLayer $layer] getDirection]
  set coords [expr {$dir eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  lmap coord $coords { expr {double($coord) / $::dbu} }
}

# A track is closed to pins where the pin would come nearer to a power
# stripe than the spacing of wide metal (0.072 um on M5 and M6), or within
# 0.2 um of a corner of the die. The grid builder takes a stripe's offset
# to its centre line, so each pair is centred on the offset and on the
# offset plus width and spacing.
proc stripe_blocked {position stripes extent} {
  lassign [lmap key {-width -spacing -pitch -offset} {dict get $stripes $key}] width spacing pitch offset
  set half_pin 0.016
  set reach [expr {$width / 2 + 0.080 + $half_pin}]
  set first [expr {int(floor(($position - $offset) / $pitch)) - 1}]
  for {set n $first} {$n <= $first + 2} {incr n} {
    set base [expr {$offset + $n * $pitch}]
    foreach centre [list $base [expr {$base + $width + $spacing}]] {
      if {abs($position - $centre) < $reach} {
        return 1
      }
    }
  }
  return [expr {$position < 0.2 || $position > $extent - 0.2}]
}

# ----------------------------------------------------------------------
# Slot groups
# ----------------------------------------------------------------------

# Finds GROUPS runs of SLOTS pin slots, SPACING tracks apart, from track
# height START upwards (direction 1) or downwards (-1), skipping stripes.
# Returns the slot heights, group by group.
proc slot_groups {layer stripes start direction groups slots spacing} {
  set tracks [layer_tracks $layer]
  if {$direction < 0} {
    set tracks [lreverse $tracks]
  }
  set index 0
  while {$index < [llength $tracks] && [expr {([lindex $tracks $index] - $start) * $direction}] < 0} {
    incr index
  }
  set span [expr {$slots * $spacing}]
  set found {}
  while {[llength $found] < $groups} {
    if {$index + $span > [llength $tracks]} {
      error "pins: no room for [expr {$groups - [llength $found]}] more $layer groups"
    }
    set clear 1
    for {set step 0} {$step < $span} {incr step} {
      if {[stripe_blocked [lindex $tracks [expr {$index + $step}]] $stripes $::die_height]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr index
      continue
    }
    set group {}
    for {set slot 0} {$slot < $slots} {incr slot} {
      lappend group [lindex $tracks [expr {$index + $slot * $spacing}]]
    }
    lappend found [lsort -real $group]
    incr index $span
  }
  return $found
}

proc layer_width {layer} {
  expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::dbu}
}

proc edge_pin {name side layer y} {
  set x [expr {$side eq "east" ? $::die_width - $::pin_depth / 2 : $::pin_depth / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $::pin_depth [layer_width $layer]]
}

# ----------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------

# Group i holds code_in[58k+i] on the inner edge at slot k (k = 0 to 3)
# and code_out[58k+i] on the outer edge at slot k (k = 0 to 2).
set edge_middle [expr {$die_height / 2}]
set groups [slot_groups $pin_code_layer $pdn_m6 [expr {$edge_middle - $pin_middle_gap}] -1 58 4 $pin_slot_tracks]
for {set i 0} {$i < 58} {incr i} {
  set slots [lindex $groups $i]
  for {set k 0} {$k < 4} {incr k} {
    set y [lindex $slots $k]
    edge_pin "code_in\[[expr {58 * $k + $i}]\]" east $pin_code_layer $y
    if {$k < 3} {
      edge_pin "code_out\[[expr {58 * $k + $i}]\]" west $pin_code_layer $y
    }
  }
}

# ----------------------------------------------------------------------
# Partial sums
# ----------------------------------------------------------------------

# Group i holds psum_out[84k+i] on the inner edge at slot k (k = 0 to 3)
# and psum_in[84k+i] on the outer edge at slot k (k = 0 to 2).
set groups [slot_groups $pin_sum_layer $pdn_m6 [expr {$edge_middle + $pin_middle_gap}] 1 84 4 $pin_slot_tracks]
for {set i 0} {$i < 84} {incr i} {
  set slots [lindex $groups $i]
  for {set k 0} {$k < 4} {incr k} {
    set y [lindex $slots $k]
    edge_pin "psum_out\[[expr {84 * $k + $i}]\]" east $pin_sum_layer $y
    if {$k < 3} {
      edge_pin "psum_in\[[expr {84 * $k + $i}]\]" west $pin_sum_layer $y
    }
  }
}

# ----------------------------------------------------------------------
# Activations and build control
# ----------------------------------------------------------------------

# One run of slots: act_in[i] and act_out[i] share slot i. The top wires
# next.bld_in = {prev.bld_out[9:3], 1'b0, prev.bld_out[2:0]}, so bld_out[j]
# takes the slot of bld_in[j] below bit 3 and of bld_in[j+1] above.
set slots [lindex [slot_groups $pin_act_layer {-width 0 -spacing 0 -pitch 1000 -offset -1000} \
  [expr {$edge_middle + $pin_middle_gap}] 1 1 203 $pin_slot_tracks] 0]

# The memories block M4, so the band must end below the northern ones
if {[lindex $slots end] > [lindex $band_y 1] - $sram_halo_y} {
  error "pins: $pin_act_layer band reaches [lindex $slots end] um, into the northern memories"
}
for {set i 0} {$i < 192} {incr i} {
  edge_pin "act_in\[$i\]"  east $pin_act_layer [lindex $slots $i]
  edge_pin "act_out\[$i\]" west $pin_act_layer [lindex $slots $i]
}
for {set j 0} {$j < 11} {incr j} {
  edge_pin "bld_in\[$j\]" east $pin_act_layer [lindex $slots [expr {192 + $j}]]
}
for {set j 0} {$j < 10} {incr j} {
  set slot [expr {$j < 3 ? $j : $j + 1}]
  edge_pin "bld_out\[$j\]" west $pin_act_layer [lindex $slots [expr {192 + $slot}]]
}

# ----------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------

# Over the eastern logic column of the northern band, the clock in the
# middle and the scan pins on either side.
set north {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en clk
           scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set centre [expr {($north_column_left + $north_column_right) / 2}]
set tracks {}
foreach x [layer_tracks $pin_north_layer] {
  if {$x > $north_column_left + 1.0 && $x < $north_column_right - 1.0
      && ![stripe_blocked $x $pdn_m5 $die_width]} {
    lappend tracks $x
  }
}
set middle 0
while {[lindex $tracks $middle] < $centre} {
  incr middle
}
set first [expr {$middle - 5 * $pin_north_tracks}]
foreach name $north {
  while {[stripe_blocked [lindex $tracks $first] $pdn_m5 $die_width]} {
    incr first
  }
  set x [lindex $tracks $first]
  place_pin -pin_name $name -layer $pin_north_layer \
    -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list [layer_width $pin_north_layer] $pin_depth]
  incr first $pin_north_tracks
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Every port placed, on a track of its layer, and no two on one track
set used [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not placed"
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set horizontal [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL"}]
  set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set centre [expr {double($centre) / $dbu}]
  if {[lsearch -real -exact [layer_tracks $layer] $centre] < 0} {
    error "pins: [$bterm getName] at $centre is off the $layer tracks"
  }
  set edge [expr {$horizontal ? ([$box xMin] == 0 ? "west" : "east") : "north"}]
  set key "$edge $layer [format %.3f $centre]"
  if {[dict exists $used $key]} {
    error "pins: [$bterm getName] shares a track with [dict get $used $key]"
  }
  dict set used $key [$bterm getName]
}
puts "pins: [dict size $used] placed, one a track"
