# ----------------------------------------------------------------------
# scan.tcl    Scan flops in place of the top's plain registers
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

open_tile $level_dir/pdn/$design.odb $level_dir/synth/$design.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The twins have two more pins (SE, SI), so each register is made anew
# under its own name with its old connections, and SE goes to scan_en.
# SI stays open until place.tcl stitches the chains by location: a shared
# tie would pull every register of the top together in the placer.
set scan_enable [[$block findBTerm scan_en] getNet]

proc synchronizer {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped [dict create]
set kept    0
foreach inst [$block getInsts] {
  set name      [[$inst getMaster] getName]
  set inst_name [$inst getName]
  if {![dict exists $kit_scan_twins $name]} {
    continue
  }
  if {[synchronizer $inst_name]} {
    incr kept
    continue
  }
  if {[$inst getPlacementStatus] ne "NONE"} {
    error "scan: $inst_name is placed already"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $kit_scan_twins $name]] $inst_name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  dict incr swapped $name
}

dict for {name count} $swapped {
  puts [format "scan: %5d %s -> %s" $count $name [dict get $kit_scan_twins $name]]
}
puts "scan: $kept synchronizer registers kept plain"

# Only synchronizer registers may stay plain
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DFF* [[$inst getMaster] getName]] && ![synchronizer $name]} {
    error "scan: $name ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/scan $design
report_tile_stage scan $level_dir/reports/scan
stage_table $level_dir/reports
