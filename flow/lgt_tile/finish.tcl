# ----------------------------------------------------------------------
# finish.tcl    Top fill, final database, netlist and parasitics
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set ::clock_tree_built 1
open_tile $level_dir/$finish_from/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

set reports $level_dir/reports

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
detailed_route -check_only -output_drc $reports/finish_drc.rpt -verbose 0
report_tile_stage finish $reports/finish [list router_drc [detailed_route_num_drvs]]
report_balance $reports/finish/balance.txt
report_clock_skew -include_internal_latency -digits 1 > $reports/finish_skew.txt
stage_table $reports
