# ----------------------------------------------------------------------
# finish.tcl    Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage $level_dir/$finish_from/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $finish_fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

set dir $level_dir/finish
save_stage $dir $design
write_verilog $dir/$design.v

time_routed_wires $dir/$design.spef
detailed_route -check_only -output_drc $level_dir/reports/finish_drc.rpt -verbose 0
report_stage finish $level_dir/reports/finish [list router_drc [detailed_route_num_drvs]]
stage_table $level_dir/reports
