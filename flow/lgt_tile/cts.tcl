# ----------------------------------------------------------------------
# cts.tcl    Top clock trees, then design, setup and hold repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set sdc $level_dir/synth/$design.sdc
open_tile $level_dir/place/$design.odb $sdc

set block   [ord::get_db_block]
set reports $level_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# clk reaches the partitions along the north strip and the top's
# registers in the slab. hclk stays in the slab.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -apply_ndr $cts_ndr -distance_between_buffers $cts_buffer_distance

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
free_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tile_stage cts_tree $reports/cts_tree
report_balance $reports/cts_tree/balance.txt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The wire limit also gives scan_en and the chains along the strip their
# repeaters.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/cts $design
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -include_internal_latency -digits 1 >> $reports/cts_skew.txt
report_tile_stage cts $reports/cts [list scan_en_tree [buffer_tree scan_en]]
report_balance $reports/cts/balance.txt
stage_table $reports
