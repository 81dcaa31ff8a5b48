# ----------------------------------------------------------------------
# lgt_part.sdc    Partition constraints, functional mode
# ----------------------------------------------------------------------

# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl
source constraints/grades.sdc ;# the grade's period and budgets

proc port_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return [get_ports $bits]
}

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

create_clock -name clk -period $lgt(period) [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table memory has a typical view only, which every corner reuses,
# so its delays take 10 % either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan shift is off. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

# In the tile a data input is driven by the port buffer of the
# neighbouring partition, the cell that the floorplan puts on this
# partition's own outputs. Inputs from the top, at the partition next to
# the centre, are timed flat with the top. The scan ports come from the
# top's test logic.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in* scan_en}]
set_driving_cell -lib_cell $lgt(port_driver) -pin Y [get_ports {code_in* psum_in* act_in* bld_in*}]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------

# Own slot, captured by the code register
set_input_delay  {*}$outside -max $lgt(code_own_in) [port_bits code_in 0 57]
set_input_delay  {*}$outside -min $lgt(data_in_min)   [port_bits code_in 0 57]

# Outer slots, passed to the next partition through buffers
set_input_delay  {*}$outside -max $lgt(code_pass_in) [port_bits code_in 58 231]
set_input_delay  {*}$outside -min $lgt(data_in_min)   [port_bits code_in 58 231]
set_output_delay {*}$outside -max $lgt(code_out) [get_ports code_out*]
set_output_delay {*}$outside -min 0   [get_ports code_out*]

# ----------------------------------------------------------------------
# Partial sums
# ----------------------------------------------------------------------

# Sums of the outer partitions, passed to psum_out[335:84] through buffers
set_input_delay  {*}$outside -max $lgt(psum_in) [get_ports psum_in*]
set_input_delay  {*}$outside -min $lgt(data_in_min)   [get_ports psum_in*]
set_output_delay {*}$outside -max $lgt(psum_pass_out) [port_bits psum_out 84 335]
set_output_delay {*}$outside -min 0   [port_bits psum_out 84 335]

# Own sum, from the sum register
set_output_delay {*}$outside -max $lgt(psum_own_out) [port_bits psum_out 0 83]
set_output_delay {*}$outside -min 0   [port_bits psum_out 0 83]

# ----------------------------------------------------------------------
# Activations and build control
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max $lgt(bus_in) [get_ports {act_in* bld_in*}]
set_input_delay  {*}$outside -min $lgt(data_in_min)   [get_ports {act_in* bld_in*}]
set_output_delay {*}$outside -max $lgt(bus_out) [get_ports {act_out* bld_out*}]
set_output_delay {*}$outside -min 0   [get_ports {act_out* bld_out*}]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# scan_en is held at 0 above and the chains carry no data in this mode.
# They keep the registered-bus budget so that every port stays constrained.
set_input_delay  {*}$outside -max $lgt(bus_in) [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $lgt(bus_out) [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
