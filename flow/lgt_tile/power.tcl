# ----------------------------------------------------------------------
# power.tcl    Static IR drop estimate of the finished tile
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

set corner $power_corner
set ::clock_tree_built 1
read_corners [list $corner]
read_liberty -corner $corner $part_abstract/${part_master}_$corner.lib
read_db $level_dir/finish/$design.odb
finish_open $level_dir/synth/$design.sdc
after_open_tile
set_propagated_clock [all_clocks]
read_spef $level_dir/finish/$design.spef

set block [ord::get_db_block]
set dir   $level_dir/reports/power
file mkdir $dir

# The kit gives M8 and M9 no resistance. They are taken at M7's sheet
# resistance, since the mesh's drop would otherwise read zero.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# ----------------------------------------------------------------------
# Cell and partition power
# ----------------------------------------------------------------------

# The top's cells at the timer's default activity, each partition at its
# own sign-off figure, which its timing view does not carry
lassign [sta::design_power [sta::find_corner $corner]] - - - top_total
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_part_mw * 1e-3}] -corner $corner
    incr partitions
  }
}
set power_mw [expr {$top_total * 1e3 + $partitions * $power_part_mw}]

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------

# Each net is fed at the assumed bumps of the Integration Notes
set supply [dict get $kit_corner_supply $corner]
set figures [dict create power_mw [format "%.1f mW" $power_mw]]
foreach net {VDD VSS} {
  set sources $dir/$net.vsrc
  exec python3 scripts/bump_points.py --vsrc $net --volts $supply > $sources
  set file $dir/$net.voltage.csv
  analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $file

  set in [open $file]
  gets $in
  set worst 0.0
  set place ""
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $in
  dict set figures ir_[string tolower $net] \
    [format "%.2f %% (%.1f mV)" [expr {100.0 * $worst / $supply}] [expr {1e3 * $worst}]]
  lappend places [format "%s  %.2f mV at %s" $net [expr {1e3 * $worst}] $place]
}
set out [open $dir/worst.txt w]
puts $out [join $places \n]
close $out

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary [open $dir/summary.txt w]
puts $summary [format "%-16s %s" stage power]
dict for {name value} $figures {
  puts $summary [format "%-16s %s" $name $value]
}
close $summary
stage_table $level_dir/reports
