# ----------------------------------------------------------------------
# pdn.tcl    Partition power grid, M1 to M6
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_stage $level_dir/floorplan/$design.odb $level_dir/synth/$design.sdc

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M1 and M2 rails on the rows, M5 stripes across them, and M6 stripes
# that are the partition's power pins. The top drops M7 onto the M6
# stripes. The grid builder counts offsets from the rows' origin, the
# settings from the outline's.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn_m5
if {[info exists pdn_m5_band]} {
  foreach stripes $pdn_m5_band {
    add_pdn_stripe -grid core -layer M5 {*}[dict merge $pdn_m5 $stripes]
  }
}
add_pdn_stripe -grid core -layer M6 {*}[dict replace $pdn_m6 -offset \
  [expr {[dict get $pdn_m6 -offset] - $core_inset_rows * $kit_row}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# Table memories
# ----------------------------------------------------------------------

# M5 stripes of their own cross each memory, meet its M4 supply pins,
# which cross the whole macro, and rise to the core M6 stripes.
define_pdn_grid -name memory -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid memory -layer M5 {*}$pdn_memory_m5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

# Rows beside a memory end in its halo, up to a stripe pitch past their
# last stack, and the clock buffers of the memories sit at those ends.
# The grid builder adds an M5 strap along such row ends.
pdngen -feed_rail_ends

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage $level_dir/pdn $design
report_stage pdn $level_dir/reports/pdn
stage_table $level_dir/reports
