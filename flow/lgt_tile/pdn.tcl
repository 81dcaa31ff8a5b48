# ----------------------------------------------------------------------
# pdn.tcl    Top power grid, M1 to M9
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

open_tile $level_dir/floorplan/$design.odb $level_dir/synth/$design.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------

# The strip is narrower than the M6 pitch and holds one pair of straps,
# which is put in its middle. A pair along the partitions' north edge
# would cover the ways into their north pins.
set um_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_top    [expr {[[$block getDieArea] yMax] * $um_per_dbu}]
set strip_low  0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set strip_low [expr {max($strip_low, [[$inst getBBox] yMax] * $um_per_dbu)}]
  }
}
set m6_pair   [expr {2 * [dict get $pdn_m6 -width] + [dict get $pdn_m6 -spacing]}]
set m6_pitch  [dict get $pdn_m6 -pitch]
set m6_offset [expr {fmod(($strip_low + $die_top - $m6_pair) / 2, $m6_pitch)}]
set m6_offset [expr {round($m6_offset / 0.004) * 0.004}]
# The grid builder counts the offset from the rows' origin
set m6_offset [expr {$m6_offset - $core_inset_rows * $kit_row}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + $m6_pitch}]
}
puts [format "pdn: M6 straps from %.3f um, every %.3f um" $m6_offset $m6_pitch]

# Rails and the M5 and M6 straps serve the top's own rows in the slab and
# the clock strip. M7 crosses the partitions, and M8 and M9 form the mesh
# that the bumps feed.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 {*}$pdn_m5
add_pdn_stripe -grid top -layer M6 {*}$pdn_m6 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 {*}$pdn_m7
add_pdn_stripe -grid top -layer M8 {*}$pdn_m8
if {[info exists pdn_m8_inner]} {
  foreach strap $pdn_m8_inner {
    add_pdn_stripe -grid top -layer M8 {*}$strap
  }
}
add_pdn_stripe -grid top -layer M9 {*}$pdn_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# A partition's M6 straps are its supply pins. The top's M7 straps pass
# over every partition and join them there.
define_pdn_grid -name partitions -macro -cells $part_master -halo [list $part_halo 0 $part_halo 0]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# The channels and end margins carry signals only: straight wires on M4
# and M6 between facing pins, and the tie wires on M5. Obstructions keep
# the rails and the M5 and M6 straps out of them while the grid is built,
# and are taken away afterwards.
set die      [$block getDieArea]
set centre   [expr {([$die xMin] + [$die xMax]) / 2}]
set spans    {}
set part_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
  set part_top [expr {max($part_top, [$box yMax])}]
}

set gaps {}
set edge [$die xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  if {$left > $edge && !($edge < $centre && $left > $centre)} {
    lappend gaps [list $edge $left]
  }
  set edge $right
}
if {[$die xMax] > $edge} {
  lappend gaps [list $edge [$die xMax]]
}

set keepouts {}
foreach gap $gaps {
  lassign $gap left right
  foreach layer {M1 M2 M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
      $left [$die yMin] $right $part_top]
  }
}
puts "pdn: grid kept out of [llength $gaps] channels and end margins"

# Top pins on M5 and M7 lie at the die's edge, and the partitions' north
# pins on M5 are reached from the strip straight above them. Straps there
# would cover them, so each gets a keep-out on its layer while the grid
# is built: the pin widened by a track on either side, and above a
# partition's pin the whole strip.
proc pin_keepout {layer box top} {
  set pitch [$layer getPitch]
  odb::dbObstruction_create [ord::get_db_block] $layer [expr {[$box xMin] - $pitch}] \
    [expr {[$box yMin] - $pitch}] [expr {[$box xMax] + $pitch}] [expr {max($top, [$box yMax] + $pitch)}]
}

set pin_keepouts 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M5 M7}} {
        lappend keepouts [pin_keepout [$box getTechLayer] $box 0]
        incr pin_keepouts
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box   [$iterm getBBox]
    if {[$layer getName] eq "M5" && [$box yMax] == $part_top} {
      lappend keepouts [pin_keepout $layer $box [$die yMax]]
      incr pin_keepouts
    }
  }
}
puts "pdn: straps kept off $pin_keepouts pins"

# Inner M8 straps end short of the die edges, so that the power pins
# keep the release's shapes. Each keep-out covers one strap at an edge
# and stays clear of the full-length straps on either side.
if {[info exists pdn_m8_inner]} {
  set dbu    [$block getDbUnitsPerMicron]
  set m8     [$tech findLayer M8]
  set margin [expr {round($pdn_m8_inner_margin * $dbu)}]
  set clear  [expr {round(0.1 * $dbu)}]
  foreach strap $pdn_m8_inner {
    set width [dict get $strap -width]
    set pitch [dict get $strap -pitch]
    set low   [expr {$core_inset_rows * $kit_row + [dict get $strap -offset] - $width / 2}]
    for {} {$low + $width <= $die_top} {set low [expr {$low + $pitch}]} {
      set bottom [expr {round($low * $dbu) - $clear}]
      set top    [expr {round(($low + $width) * $dbu) + $clear}]
      lappend keepouts [odb::dbObstruction_create $block $m8 [$die xMin] $bottom \
        [expr {[$die xMin] + $margin}] $top]
      lappend keepouts [odb::dbObstruction_create $block $m8 [expr {[$die xMax] - $margin}] $bottom \
        [$die xMax] $top]
    }
  }
  puts "pdn: inner M8 straps kept [format %.1f $pdn_m8_inner_margin] um off the die edges"
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage $level_dir/pdn $design
report_tile_stage pdn $level_dir/reports/pdn
stage_table $level_dir/reports
