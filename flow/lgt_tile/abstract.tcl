# ----------------------------------------------------------------------
# abstract.tcl    Tile views for chip integration: LEF and Liberty
# ----------------------------------------------------------------------

# One corner a session (ABSTRACT_CORNER), as for the partition: with
# several loaded, the fast view would take the slow clock-to-output. The
# LEF comes with the slow session.

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set corner $::env(ABSTRACT_CORNER)
set dir    $level_dir/abstract
file mkdir $dir

# Without the ports' driving cells, which the writer would count into
# every arc from the clock ports
set in [open $level_dir/synth/$design.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}]
close $in
set sdc [open $dir/$design.model.sdc w]
puts $sdc [join $lines \n]
close $sdc

# The functional mode as it is signed off, from the built tree
unset -nocomplain layout_free_ports layout_hold_ports
set ::clock_tree_built 1
read_corners [list $corner]
read_liberty -corner $corner $part_abstract/${part_master}_$corner.lib
read_db $level_dir/finish/$design.odb
finish_open $dir/$design.model.sdc
after_open_tile
set_propagated_clock [all_clocks]
read_spef $level_dir/finish/$design.spef

write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
