# ----------------------------------------------------------------------
# floorplan.tcl    Top outline, partitions, rows, taps and pins
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_tile $level_dir/synth/$design.v $level_dir/synth/$design.sdc

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The die is one row, a partition and the clock strip high, at the aspect
# of the compute column. The partitions stand one row up, so that their
# edge rails stay inside the die.
set site_width  $kit_site_step
set row_height  $kit_row
set master      [[ord::get_db] findMaster $part_master]
set part_width  [um [$master getWidth]]
set part_height [um [$master getHeight]]
set part_rows   [expr {int(ceil($part_height / $row_height - 1e-6))}]
set part_bottom $row_height
set part_top    [expr {$part_bottom + $part_rows * $row_height}]

set die_height  [expr {(1 + $part_rows + $strip_rows) * $row_height}]
set die_width   [snap [expr {$aspect * $die_height}] $site_width]

# The slab is as wide as its largest need: the top's cells at the target
# utilization once scan and repair have grown them, the code fan-out in
# the south half, everything else in the north half, and the weight code
# pins, which can only enter under the slab. The north half is sized for
# all cells but the code fan-out, because the sequencer, the register
# file and the port buffers of the north edge gather there as well.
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
set north_width [expr {([unit_area all] - [unit_area $south_units]) * $slab_growth / $slab_target / ($slab_height / 2)}]
set south_width [expr {[unit_area $south_units] * $slab_growth / $slab_target / ($slab_height / 2)}]

set south_pins [llength [get_ports wc_*]]
set pin_density 0.0
foreach layer $pin_layers {
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set pin_density [expr {$pin_density + 1.0 / ($pitch * $pin_min_tracks)}]
}
set pin_width [expr {$south_pins / $pin_density / $pin_fill + 2 * $pin_edge_margin}]

set slab_width [expr {max($area_width, $north_width, $south_width, $pin_width)}]
set slab_width [expr {ceil($slab_width / (2 * $site_width)) * 2 * $site_width}]
set row_width  [expr {8 * $part_width + 6 * $channel_width + $slab_width}]
if {$row_width > $die_width} {
  error "floorplan: the row of partitions and slab needs $row_width um, the die is $die_width um"
}
puts [format "floorplan: slab %.3f um wide (cells %.1f, north %.1f, south %.1f, weight code pins %.1f um)" \
  $slab_width $area_width $north_width $south_width $pin_width]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_tracks_script

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The row is centred, and whatever width it leaves lies at the two ends
# of the die. Position p lies p partitions and channels out from the
# slab. East copies are mirrored about the vertical axis, so that every
# inner edge (east in R0) faces the centre and facing pins meet across a
# channel. A location is the lower left corner of the placed outline.
set slab_left  [snap [expr {($die_width - $slab_width) / 2}] $site_width]
set slab_right [expr {$slab_left + $slab_width}]

foreach name $west_parts position {0 1 2 3} {
  set x [snap [expr {$slab_left - ($position + 1) * $part_width - $position * $channel_width}] $site_width]
  place_inst -name $name -location [list $x $part_bottom] -orientation R0 -status FIRM
}
foreach name $east_parts position {0 1 2 3} {
  set x [snap [expr {$slab_right + $position * ($part_width + $channel_width)}] $site_width]
  place_inst -name $name -location [list $x $part_bottom] -orientation MY -status FIRM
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
# because its rail would lie on their edge.
cut_rows -halo_width_x 0 -halo_width_y $row_height
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu [expr {$part_top + $row_height}]]} continue
  if {[$box xMin] >= [dbu $slab_left] && [$box xMax] <= [dbu $slab_right]} continue
  odb::dbRow_destroy $row
}
tapcell -tapcell_master $kit_tap -endcap_master $kit_tap -distance $tap_distance \
  -halo_width_x 0 -halo_width_y $row_height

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

set end_margin [um [[[$block findInst [lindex $west_parts end]] getBBox] xMin]]
puts [format "floorplan: outline %.3f x %.3f um, slab %.3f to %.3f um, end margins %.3f um" \
  $die_width $die_height $slab_left $slab_right $end_margin]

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

place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_tracks -min_distance_in_tracks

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
report_stage floorplan $level_dir/reports/floorplan
stage_table $level_dir/reports
