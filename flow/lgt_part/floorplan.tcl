# ----------------------------------------------------------------------
# floorplan.tcl    Partition outline, memories, pins and taps
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_netlist $level_dir/synth/$design.v $design $level_dir/synth/$design.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]
if {[llength $srams] != 8} {
  error "floorplan: [llength $srams] instances of $sram_master, not 8"
}

set width  [expr {$floorplan_sites * $kit_site_step}]
set height [expr {$floorplan_rows * $kit_row}]
puts [format "floorplan: outline %.3f x %.3f um, %.1f um2 of cells and memories, %.1f %% utilization" \
  $width $height $cell_area [expr {100.0 * $cell_area / ($width * $height)}]]

set inset [expr {$core_inset_rows * $kit_row}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $inset $width [expr {$height - $inset}]]
source $kit_tracks_script

# ----------------------------------------------------------------------
# Table memories
# ----------------------------------------------------------------------

# Each band holds two pairs. The western memory of a pair is mirrored so
# that both pin edges face the logic column between them; the two pairs
# stand back to back in the middle of the band, and the outer memories
# stand on the west and east edges. Engines 0 to 3 take the south band,
# 4 to 7 the north band.
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]
set column [expr {($width - 4 * $sram_width) / 2}]

set sram_x [list 0.0 \
                 [expr {$sram_width + $column}] \
                 [expr {2 * $sram_width + $column}] \
                 [expr {$width - $sram_width}]]
set sram_orient {MY R0 MY R0}
set band_y [list 0.0 [expr {$height - $sram_height}]]

foreach inst $srams index {0 1 2 3 4 5 6 7} {
  set x [lindex $sram_x [expr {$index % 4}]]
  set y [lindex $band_y [expr {$index / 4}]]
  # Set in the database, since the bands reach into the free rows at
  # the north and south edges, outside the rows that the placer accepts
  $inst setOrient [lindex $sram_orient [expr {$index % 4}]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# The memory pins sit on M4 tracks only when each band starts on one
set m4_pitch 0.048
foreach y $band_y {
  if {abs($y / $m4_pitch - round($y / $m4_pitch)) > 1e-6} {
    error "floorplan: memory band at y = $y is off the M4 tracks"
  }
}

# Logic column of the eastern pair in the northern band, for the pins
set north_column_left  [expr {3 * $sram_width + $column}]
set north_column_right [expr {$width - $sram_width}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/pins.tcl

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The endcaps are tap cells too, so that every row piece beside a memory,
# however short, has a tap at each end.
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# A buffer at every port that switches, feedthroughs included, so that a
# neighbour sees one known drive and load. Synthesis already put one on
# each feedthrough input, which buffer_ports takes for the input's own.
# The scan chain ends get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each buffer is set in a row beside its pin and kept there, packed
# inwards from a set depth: input buffers at the edge, so that the weak
# outside driver sees a short wire, and output buffers deep enough that
# the two buffers of a feedthrough stand less than a repeater spacing
# apart and need no repeater between them. Timing-driven global placement
# would otherwise drop the inner ones of a feedthrough and pull the rest
# along the bus, away from the edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die_right  [[$block getDieArea] xMax]
set occupied [dict create]
foreach row [$block getRows] {
  dict set occupied $row {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
  }
}

# Free place for WIDTH in ROW, on the site grid, the nearest to the edge
# that keeps DEPTH, or an empty list where the row has no room
proc edge_slot {row width east depth} {
  set box  [$row getBBox]
  set low  [$box xMin]
  set high [expr {[$box xMax] - $width}]
  set step [expr {$east ? -1 : 1}]
  set x [expr {$east ? min($high, $::die_right - $depth - $width) : max($low, $depth)}]
  set x [snap_site $x $low $step]
  set moved 1
  while {$moved && $x >= $low && $x <= $high} {
    set moved 0
    foreach span [dict get $::occupied $row] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [snap_site [expr {$east ? $left - $width : $right}] $low $step]
        set moved 1
      }
    }
  }
  expr {$x >= $low && $x <= $high ? $x : {}}
}

proc snap_site {x low step} {
  set sites [expr {double($x - $low) / $::site_width}]
  expr {int($low + ($step > 0 ? ceil($sites) : floor($sites)) * $::site_width)}
}

set input_master  [[ord::get_db] findMaster $port_buffer]
set output_master [[ord::get_db] findMaster $port_buffer_out]
set local_master  [[ord::get_db] findMaster $port_buffer_local]
set port_buffers {}

# An input buffer that drives an output port's buffer alone is the first
# repeater of a through bit
proc drives_output_buffer {buffer} {
  set loads [lsearch -all -inline -not -exact [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]]
  if {[llength $loads] != 1} {
    return 0
  }
  set next [[lindex $loads 0] getInst]
  expr {[string match BUF* [[$next getMaster] getName]] && [llength [[[$next findITerm Y] getNet] getBTerms]] > 0}
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [regexp {^scan_(in|out)\[} $name]} {
    continue
  }
  set iterms [$net getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "floorplan: port $name has no buffer of its own"
  }
  set input [expr {$net eq [[$buffer findITerm A] getNet]}]
  if {!$input} {
    set buffer_master $output_master
  } elseif {[drives_output_buffer $buffer]} {
    set buffer_master $input_master
  } else {
    set buffer_master $local_master
  }
  set buffer_width  [$buffer_master getWidth]
  $buffer swapMaster $buffer_master

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set east  [expr {$pin_x > $die_right / 2}]
  set depth [expr {round(($input ? $port_buffer_depth_in : $port_buffer_depth_out) * $dbu)}]

  # Rows within 10 um of the pin. Height costs four times as much as
  # depth, so that a pin beside a memory takes a row at its own height in
  # the logic column.
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre_y - $pin_y) > 10 * $dbu} {
      continue
    }
    set x [edge_slot $row $buffer_width $east $depth]
    if {$x eq ""} {
      continue
    }
    set cost [expr {abs($x + $buffer_width / 2 - $pin_x) + 4 * abs($centre_y - $pin_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    error "floorplan: no room for the buffer of $name"
  }
  lassign $best cost row x
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  dict lappend occupied $row [list $x [expr {$x + $buffer_width}]]
  set_dont_touch [$buffer getName]
  lappend port_buffers $buffer
}
puts "floorplan: [llength $port_buffers] port buffers placed at their pins"

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/floorplan $design
report_stage floorplan $level_dir/reports/floorplan
stage_table $level_dir/reports
