# ----------------------------------------------------------------------
# floorplan.tcl    Top outline, partitions, rows, taps and pins
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

open_tile $level_dir/synth/$design.v $level_dir/synth/$design.sdc

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The die is the row margin, a partition and the clock strip high, at the
# aspect of the compute column.
set site_width  $kit_site_step
set row_height  $kit_row
set master      [[ord::get_db] findMaster $part_master]
set part_width  [um [$master getWidth]]
set part_height [um [$master getHeight]]
set part_rows   [expr {int(ceil($part_height / $row_height - 1e-6))}]
if {$part_margin_rows % 2} {
  error "floorplan: the partitions must stand an even number of rows up, not $part_margin_rows"
}
set part_bottom [expr {$part_margin_rows * $row_height}]
set part_top    [expr {$part_bottom + $part_rows * $row_height}]

set die_height  [expr {($part_margin_rows + $part_rows + $strip_rows) * $row_height}]
set die_width   [snap [expr {$aspect * $die_height}] $site_width]

# The slab takes what the row leaves of the die width, after the
# partitions, the channels between them and an end margin at each end,
# which carries the ties of the end partitions' outer pins. It is an even
# number of sites, so that it stands in the middle.
set slab_width [expr {$die_width - 8 * $part_width - 6 * $channel_width - 2 * $end_margin}]
set slab_width [expr {floor($slab_width / (2 * $site_width) + 1e-6) * 2 * $site_width}]

# The slab must hold the top's cells at the target utilization once scan
# and repair have grown them, and the weight code pins, which can only
# enter under it. The halves are not fenced, so their expected fill is
# reported only: the north half holds all cells but the code fan-out,
# because the sequencer, the register file and the port buffers of the
# north edge gather there as well.
proc unit_area {units} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$units eq "all" || $unit in $units} {
      set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    }
  }
  return $area
}
set slab_height [expr {$part_rows * $row_height}]
set area_width  [expr {[unit_area all] * $slab_growth / $slab_target / $slab_height}]
set half_area   [expr {$slab_width * $slab_height / 2}]
set north_fill  [expr {100 * ([unit_area all] - [unit_area $south_units]) * $slab_growth / $half_area}]
set south_fill  [expr {100 * [unit_area $south_units] * $slab_growth / $half_area}]

set south_pins [llength [get_ports wc_*]]
set pin_density 0.0
foreach layer $pin_layers {
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set pin_density [expr {$pin_density + 1.0 / ($pitch * $pin_min_tracks)}]
}
set pin_width [expr {$south_pins / $pin_density / $pin_fill + 2 * $pin_edge_margin}]

set slab_need [expr {max($area_width, $pin_width)}]
if {$slab_need > $slab_width} {
  error [format "floorplan: the slab needs %.3f um, the row leaves %.3f um" $slab_need $slab_width]
}
puts [format "floorplan: slab %.3f um wide, needs %.1f um (cells %.1f, weight code pins %.1f um)" \
  $slab_width $slab_need $area_width $pin_width]
puts [format "floorplan: expected fill of the slab halves %.0f %% north, %.0f %% south" $north_fill $south_fill]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 [expr {$core_inset_rows * $row_height}] \
                $die_width [expr {$die_height - $core_inset_rows * $row_height}]]
source $kit_tracks_script

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The row is centred, and the end margins take what the even slab and
# the track alignment below leave over. Position p lies p partitions and channels out from the slab. East
# copies are mirrored about the vertical axis, so that every inner edge
# (east in R0) faces the centre and facing pins meet across a channel. A
# location is the lower left corner of the placed outline.
set slab_left  [snap [expr {($die_width - $slab_width) / 2}] $site_width]
set slab_right [expr {$slab_left + $slab_width}]

# Track grids as origin and step in dbu, by layer and axis
set track_grids [dict create]
proc track_grid {layer axis} {
  if {![dict exists $::track_grids $layer $axis]} {
    set grid  [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    dict set ::track_grids $layer $axis [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
  }
  dict get $::track_grids $layer $axis
}

# Signal pins of a placed partition as {layer axis centre}: the x of
# pins on vertical layers, the y of those on horizontal ones
proc part_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box   [$iterm getBBox]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
      lappend pins [list $layer x [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      lappend pins [list $layer y [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $pins
}

proc off_track {inst axes} {
  set count 0
  foreach pin [part_pins $inst] {
    lassign $pin layer axis centre
    if {$axis ni $axes} continue
    lassign [track_grid $layer $axis] origin step
    if {($centre - $origin) % $step} { incr count }
  }
  return $count
}

# 68.04 um is no whole number of M5 tracks, and a site is no whole
# number of them either, so a side is moved by the fewest sites that put
# the north-edge pins of all its partitions on the top's tracks.
proc place_side {names orient first_x step shifts} {
  foreach shift $shifts {
    set off 0
    foreach name $names position {0 1 2 3} {
      set x [expr {$first_x + $position * $step + $shift * $::site_width}]
      place_inst -name $name -location [list $x $::part_bottom] -orientation $orient -status PLACED
      incr off [off_track [[ord::get_db_block] findInst $name] x]
    }
    if {$off == 0} {
      foreach name $names {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
      }
      return $shift
    }
  }
  error "floorplan: no shift of up to [lindex $shifts end] sites puts the $orient partitions' pins on the tracks"
}

set shifts {0}
for {set shift 1} {$shift <= 8} {incr shift} {
  lappend shifts $shift [expr {-$shift}]
}
set west_shift [place_side $west_parts R0 [expr {$slab_left - $part_width}] \
  [expr {-($part_width + $channel_width)}] $shifts]
set east_shift [place_side $east_parts MY $slab_right [expr {$part_width + $channel_width}] $shifts]
set slab_left  [um [[[$block findInst [lindex $west_parts 0]] getBBox] xMax]]
set slab_right [um [[[$block findInst [lindex $east_parts 0]] getBBox] xMin]]
set slab_width [expr {$slab_right - $slab_left}]
puts [format "floorplan: west side moved %d sites, east side %d sites, slab %.3f um wide" \
  $west_shift $east_shift $slab_width]

# The partitions stand above the row margin, so their pins on horizontal
# layers lie off the kit's tracks. Those layers take tracks in step with
# the pins.
set horizontal [dict create]
foreach pin [part_pins [$block findInst [lindex $west_parts 0]]] {
  lassign $pin layer axis centre
  if {$axis eq "y" && ![dict exists $horizontal $layer]} {
    dict set horizontal $layer $centre
  }
}
dict for {layer centre} $horizontal {
  lassign [track_grid $layer x] x_origin x_step
  lassign [track_grid $layer y] y_origin y_step
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  make_tracks $layer -x_offset [um $x_origin] -x_pitch [um $x_step] \
    -y_offset [um [expr {$centre % $y_step}]] -y_pitch [um $y_step]
  dict unset track_grids $layer
  puts [format "floorplan: %s tracks moved to a y offset of %.3f um" $layer [um [expr {$centre % $y_step}]]]
}

foreach name [concat $west_parts $east_parts] {
  set off [off_track [$block findInst $name] {x y}]
  if {$off} {
    error "floorplan: $off pins of $name lie off the top's tracks"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  set box [$inst getBBox]
  if {[$box xMin] % [dbu $site_width] || [$box yMin] % [dbu $row_height]} {
    error "[$inst getName] is off the row grid at [um [$box xMin]] [um [$box yMin]]"
  }
  puts [format "partition %-10s %-3s x %8.3f to %8.3f um" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]]]
}

# ----------------------------------------------------------------------
# Facing pins
# ----------------------------------------------------------------------

# Every net between two partitions must run straight across its channel,
# so its two pins must share a height within half a track.
set straight 0
set crooked  {}
foreach net [$block getNets] {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $part_master} { lappend ends $iterm }
  }
  if {[llength $ends] != 2 || [llength [$net getITerms]] != 2} continue
  set heights {}
  foreach iterm $ends {
    set box [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getBox]
    set transform [odb::dbTransform]
    $transform setOrient [[$iterm getInst] getOrient]
    $transform setOffset [[$iterm getInst] getOrigin]
    $transform apply $box
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set offset [um [expr {abs([lindex $heights 0] - [lindex $heights 1])}]]
  if {$offset > $facing_tolerance} {
    lappend crooked [format "%s %.3f" [$net getName] $offset]
  } else {
    incr straight
  }
}
puts "facing pins: $straight nets straight, [llength $crooked] crooked"
foreach line [lrange $crooked 0 19] { puts "  crooked $line" }
if {[llength $crooked]} { error "[llength $crooked] nets between partitions cross their channel at a slant" }

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# Rows stay in the slab and the clock strip. The channels and end
# margins carry wires only, and the row just above the partitions is cut
# because its rail would lie on their edge. The partitions' abstracts
# block M1 and M2 up to their outline, so the slab's rows and rails end a
# little short of it.
cut_rows -halo_width_x $part_halo -halo_width_y $row_height
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu [expr {$part_top + $row_height}]]} continue
  if {[$box xMin] >= [dbu $slab_left] && [$box xMax] <= [dbu $slab_right]} continue
  odb::dbRow_destroy $row
}
tapcell -tapcell_master $kit_tap -endcap_master $kit_tap -distance $tap_distance \
  -halo_width_x $part_halo -halo_width_y $row_height

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_tap} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}
set untapped 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} { set found 1 ; break }
    }
  }
  if {!$found} { incr untapped }
}
puts "rows: [llength [$block getRows]], rows without a tap: $untapped"
if {$untapped} { error "$untapped rows have no tap" }

# The strip beside the slab is kept for the clock trunk, scan_en, the
# chains and the partitions' ties. Soft blockages keep the placer's logic
# out of it, while the tree and repair may still put buffers there.
create_blockage -soft -region [list 0 $part_top $slab_left $die_height]
create_blockage -soft -region [list $slab_right $part_top $die_width $die_height]

# Every bus wire of a side turns into the slab along its edge, where the
# global route overflowed once cells filled it. Soft blockages keep the
# placer's logic back from the edges, and leave room to repair.
create_blockage -soft -region [list $slab_left 0 [expr {$slab_left + $slab_edge_width}] $part_top]
create_blockage -soft -region [list [expr {$slab_right - $slab_edge_width}] 0 $slab_right $part_top]

set west_margin [um [[[$block findInst [lindex $west_parts end]] getBBox] xMin]]
set east_margin [expr {$die_width - [um [[[$block findInst [lindex $east_parts end]] getBBox] xMax]]}]
puts [format "floorplan: outline %.3f x %.3f um, slab %.3f to %.3f um, end margins %.3f and %.3f um" \
  $die_width $die_height $slab_left $slab_right $west_margin $east_margin]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pins stand in groups along their edge, in the order of the data flow,
# and each group is as wide as its pins need. Weight codes enter under
# the slab, even codes west and odd codes east, as the code buses split.
# Activations enter over the slab, elements 0 to 3 of each token west
# and 4 to 7 east. Sums, clocks, resets and the top's own chains take
# the middle. The partitions' chains reach out over their own side, and
# AHB-Lite over the east.
proc pin_groups {edge groups} {
  set widths {}
  foreach group $groups {
    lappend widths [expr {[llength $group] / $::pin_density / $::pin_fill}]
  }
  set left [expr {$::die_width / 2 - [tcl::mathop::+ {*}$widths] / 2}]
  foreach group $groups width $widths {
    set right [expr {$left + $width}]
    set_io_pin_constraint -region $edge:$left-$right -pin_names $group
    set left $right
  }
  return [list [expr {$::die_width / 2 - [tcl::mathop::+ {*}$widths] / 2}] $left]
}

set even_codes {}
set odd_codes  {}
for {set code 0} {$code < 64} {incr code} {
  for {set bit 0} {$bit < 7} {incr bit} {
    if {$code % 2} {
      lappend odd_codes "wc_data\[[expr {7 * $code + $bit}]\]"
    } else {
      lappend even_codes "wc_data\[[expr {7 * $code + $bit}]\]"
    }
  }
}
set west_acts {}
set east_acts {}
for {set token 0} {$token < 6} {incr token} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_acts "act_data\[[expr {64 * $token + $bit}]\]"
    lappend east_acts "act_data\[[expr {64 * $token + 32 + $bit}]\]"
  }
}
set middle {clk hclk rst_n hresetn scan_en act_valid act_ready ps_valid ps_ready ps_last}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend middle "ps_data\[$bit\]"
}
foreach chain [concat $core_chains $fabric_chain] {
  lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ahb {hsel hwrite hready hreadyout hresp}
foreach {bus width} {haddr 12 htrans 2 hsize 3 hwdata 32 hrdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ahb "$bus\[$bit\]"
  }
}
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend east_scan "scan_in\[[expr {$chain + 16}]\]" "scan_out\[[expr {$chain + 16}]\]"
}

set south [pin_groups bottom [list $even_codes {wc_valid wc_ready wc_last} $odd_codes]]
set north [pin_groups top [list $west_scan $west_acts $middle $east_acts [concat $ahb $east_scan]]]
if {[lindex $south 0] < $slab_left || [lindex $south 1] > $slab_right} {
  error "floorplan: the weight code pins need [lindex $south 0] to [lindex $south 1] um, wider than the slab"
}

if {[info exists tile_pin_places]} {
  # A speed grade keeps every pin of the release tile (Tile Specification,
  # section 13), so that the chip floorplan takes either grade. The shapes
  # are drawn as given, since place_pin rounds a centre on a half nm.
  proc release_pin {name layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: no pin $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
  }
  source $tile_pin_places
  puts "floorplan: [llength [$block getBTerms]] pins placed as in [file tail $tile_pin_places]"
} else {
  place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_tracks -min_distance_in_tracks
}

# Every pin must lie in the middle third of its edge
set third [expr {$die_width / 3}]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x < $third || $x > 2 * $third} {
    error "floorplan: pin [$bterm getName] at $x um lies outside the middle third"
  }
}
puts [format "floorplan: pins from %.1f to %.1f um (south) and %.1f to %.1f um (north)" {*}$south {*}$north]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/floorplan $design
report_tile_stage floorplan $level_dir/reports/floorplan
stage_table $level_dir/reports
