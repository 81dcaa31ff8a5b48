# ----------------------------------------------------------------------
# lgt_tile_shift.sdc    Top constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 5000.0 [get_ports clk]
create_clock -name hclk -period 5000.0 [get_ports hclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The tester holds scan_en high for the whole shift, which also opens
# every clock gate through its test pin.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk: tester ports
# ----------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_inputs [get_ports {wc_valid wc_data[*] wc_last act_valid act_data[*] ps_ready scan_en}]
set core_outputs [get_ports {wc_ready act_ready ps_valid ps_data[*] ps_last}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 1000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------
# hclk: tester ports
# ----------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[39]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[39]}]

set_input_delay  {*}$fabric -max 1000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ----------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------

# rst_n reaches only the asynchronous clears of the reset synchronizer.
# Its release is bounded by one shift period.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports rst_n]

# The synchronizer absorbs a release near the clock edge, so rst_n has
# no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain mixes them. Every
# functional path into clk still ends at a two-stage synchronizer, which
# must settle within one shift period.
set_max_delay -ignore_clock_latency 5000.0 -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists into clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Every path into hclk ends at a two-stage synchronizer or at a snapshot
# register that loads held data, within one shift period.
set_max_delay -ignore_clock_latency 5000.0 -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are asynchronous, so no hold relation exists into hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
