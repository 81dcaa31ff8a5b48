# ----------------------------------------------------------------------
# lgt_tile.sdc    Top constraints, functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.
source constraints/grades.sdc ;# the grade's clk period; the port budgets hold for every grade

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period $lgt(period)  [get_ports clk]
create_clock -name hclk -period 1000.0 [get_ports hclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift is off in this mode, so the scan flops and the clock gates'
# test pins take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk: weight codes
# ----------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 235 [get_ports {wc_valid wc_data[*] wc_last}]
set_input_delay  {*}$core -min 0   [get_ports {wc_valid wc_data[*] wc_last}]
set_output_delay {*}$core -max 235 [get_ports wc_ready]
set_output_delay {*}$core -min 0   [get_ports wc_ready]

# ----------------------------------------------------------------------
# clk: activations
# ----------------------------------------------------------------------

set_input_delay  {*}$core -max 265 [get_ports {act_valid act_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 265 [get_ports act_ready]
set_output_delay {*}$core -min 0   [get_ports act_ready]

# ----------------------------------------------------------------------
# clk: partial sums
# ----------------------------------------------------------------------

set_input_delay  {*}$core -max 265 [get_ports ps_ready]
set_input_delay  {*}$core -min 0   [get_ports ps_ready]
set_output_delay {*}$core -max 265 [get_ports {ps_valid ps_data[*] ps_last}]
set_output_delay {*}$core -min 0   [get_ports {ps_valid ps_data[*] ps_last}]

# ----------------------------------------------------------------------
# hclk: AHB-Lite
# ----------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$fabric -max 500 $ahb_inputs
set_input_delay  {*}$fabric -min 0   $ahb_inputs
set_output_delay {*}$fabric -max 500 $ahb_outputs
set_output_delay {*}$fabric -min 0   $ahb_outputs

# ----------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------

# rst_n is asserted without a clock and reaches only the asynchronous
# clears of the reset synchronizer's first two flops. Its release is
# bounded by one core period instead of a port budget.
set_max_delay -ignore_clock_latency $lgt(period) -from [get_ports rst_n]

# The synchronizer absorbs a release near the clock edge, so rst_n has
# no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------

# The tester holds the scan data ports still outside shift, so they have
# no budget in this mode. Their paths are bounded by one core period,
# which keeps the long wires to the outer partitions in check.
set_max_delay -ignore_clock_latency $lgt(period) -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $lgt(period) -to   [get_ports {scan_out[*]}]

# Static ports have no hold requirement.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------

# Every path into clk ends at a two-stage synchronizer. It must settle
# within one clk period.
set_max_delay -ignore_clock_latency $lgt(period) -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists into clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Every path into hclk ends at a two-stage synchronizer or at a snapshot
# register that loads held data under a synchronized handshake. It must
# settle within one hclk period.
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are asynchronous, so no hold relation exists into hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
