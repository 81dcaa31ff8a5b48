# ----------------------------------------------------------------------
# icg_shift_port.sdc    Shift with scan_en held at its port
# ----------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_propagated_clock [all_clocks]

# As the committed shift constraints hold it
set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock clk 1000 [get_ports {enable scan_en d scan_in}]
set_output_delay -clock clk 1000 [get_ports q]
