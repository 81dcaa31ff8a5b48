# ----------------------------------------------------------------------
# place.tcl    Timing-driven placement and design repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_stage $level_dir/scan/$design.odb $level_dir/synth/$design.sdc
power_workload_start place

# ----------------------------------------------------------------------
# Layers and wires
# ----------------------------------------------------------------------

# The partition routes M1 to M6; M7 and above belong to the top.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# The clock tree will run on M5 and M6, not at the platform's estimate.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# One tie cell for each load (write masks, spare data bits, scan outputs
# until stitching), so that none needs a buffer tree.
repair_tie_fanout [join $kit_tie_low /]
repair_tie_fanout [join $kit_tie_high /]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed
estimate_parasitics -placement
report_stage place_global $level_dir/reports/place_global

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

if {[info exists spare_points]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  insert_spares
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/stitch.tcl

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $place_max_wire

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/place $design
report_stage place $level_dir/reports/place
stage_table $level_dir/reports
