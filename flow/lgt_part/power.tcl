# ----------------------------------------------------------------------
# power.tcl    Static IR drop estimate of the finished partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage $level_dir/finish/$design.odb $level_dir/synth/$design.sdc [list $power_corner]
set_propagated_clock [all_clocks]
read_spef $level_dir/finish/$design.spef

set block [ord::get_db_block]
set dir   $level_dir/reports/power
file mkdir $dir

# ----------------------------------------------------------------------
# Cell and memory power
# ----------------------------------------------------------------------

# Logic at the timer's default activity. The memory view carries a
# placeholder clock energy of about 8 mW, so each memory is loaded with
# the figure of the settings instead.
set corner [sta::find_corner $power_corner]
lassign [sta::design_power $corner] - - - design_total
lassign [lrange [sta::design_power $corner] 16 19] - - - macro_total
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_sram_mw * 1e-3}] -corner $power_corner
    incr memories
  }
}
set power_mw [expr {($design_total - $macro_total) * 1e3 + $memories * $power_sram_mw}]

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------

# Each net is fed over its M6 pins, as the top's M7 straps feed it.
set supply [dict get $kit_corner_supply $power_corner]
set figures [dict create power_mw [format "%.1f mW" $power_mw]]
foreach net {VDD VSS} {
  set file $dir/$net.voltage.csv
  drop_fed_at_ports $net $power_corner $file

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
