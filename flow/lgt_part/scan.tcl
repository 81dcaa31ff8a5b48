# ----------------------------------------------------------------------
# scan.tcl    Scan flops in place of the plain registers
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_stage $level_dir/pdn/$design.odb $level_dir/synth/$design.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The twins have two more pins (SE, SI), so each register is made anew
# under its own name with its old connections. SE goes to scan_en. SI
# stays open until the chains are stitched by location after global
# placement, which no tie cell then has to make way for.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $kit_scan_twins $name]} {
    continue
  }
  if {[$inst isFixed] || [$inst getPlacementStatus] ne "NONE"} {
    error "scan: [$inst getName] is placed already"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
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

# No plain register may stay
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/scan $design
report_stage scan $level_dir/reports/scan
stage_table $level_dir/reports
