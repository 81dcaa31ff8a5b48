# ----------------------------------------------------------------------
# lgt_part_shift.sdc    Partition constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl
source constraints/grades.sdc ;# the grade's least input delay of the data inputs

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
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

# Shift mode: every register loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 1500 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# The buses stay timed in shift, at the scan budget, since the
# feedthroughs and the registered buses keep their paths.
set data_inputs  [get_ports {code_in* psum_in* act_in* bld_in*}]
set data_outputs [get_ports {code_out* psum_out* act_out* bld_out*}]
set_input_delay  {*}$outside -max 1500 $data_inputs
set_input_delay  {*}$outside -min $lgt(data_in_min)    $data_inputs
set_output_delay {*}$outside -max 1500 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
