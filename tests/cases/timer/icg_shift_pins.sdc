# ----------------------------------------------------------------------
# icg_shift_pins.sdc    Shift with scan_en held at the flop only
# ----------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_propagated_clock [all_clocks]

# As the hand-off shift constraints hold it: every load of scan_en but
# the clock gate's test pin, whose checks are disabled instead
set_case_analysis 1 [get_pins u_flop/SE]
set_disable_timing -from CLK -to SE [get_cells u_icg]

set_input_delay  -clock clk 1000 [get_ports {enable scan_en d scan_in}]
set_output_delay -clock clk 1000 [get_ports q]
