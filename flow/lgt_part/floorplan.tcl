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

set width [expr {$cell_area / $floorplan_utilization / $floorplan_height}]
set width [expr {ceil($width / $floorplan_width_step) * $floorplan_width_step}]
if {$floorplan_fixed_width > 0} {
  set width $floorplan_fixed_width
}
set height $floorplan_height
puts [format "floorplan: %.1f um2 of cells and memories, outline %.3f x %.3f um" $cell_area $width $height]

initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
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
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $sram_orient [expr {$index % 4}]] -exact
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
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/floorplan $design
report_stage floorplan $level_dir/floorplan/reports
