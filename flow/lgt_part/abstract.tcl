# ----------------------------------------------------------------------
# abstract.tcl    Partition views for the top: LEF and Liberty
# ----------------------------------------------------------------------

# One corner a session (ABSTRACT_CORNER): with several loaded, a view
# takes the slow clock-to-output at the fast corner too. The LEF comes
# with the slow session.

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set dir    $level_dir/abstract
file mkdir $dir

# The model is written without the driving cells of the ports, which the
# writer would count into every arc from the clock port.
set in [open $level_dir/synth/$design.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}]
close $in
set sdc [open $dir/$design.model.sdc w]
puts $sdc [join $lines \n]
close $sdc

# The views carry the functional mode as it is signed off, so scan_en
# stays held, and port delays count from the built tree.
unset -nocomplain layout_free_ports layout_hold_ports
set ::clock_tree_built [expr {$source ni {place}}]
open_stage $level_dir/$source/$design.odb $dir/$design.model.sdc [list $corner]
if {$source eq "finish"} {
  set_propagated_clock [all_clocks]
  read_spef $level_dir/finish/$design.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
