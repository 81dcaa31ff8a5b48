# ----------------------------------------------------------------------
# pnr_hooks.tcl    Layout steps that use the router's own commands
# ----------------------------------------------------------------------

# Sourced by flow/common/open.tcl in every layout session. The layout
# scripts call these procedures by name, so that they keep to OpenROAD's
# commands.

# Top level, once the design is open. Repair would buffer some 2,000
# nets into or over the partitions for sharper edges against crosstalk,
# which no limit asks for, and crowd the slab's edges.
proc after_open_tile {} {
  set_signoff_parts -noise_cures 0
}

# Trial global route of a copy of the placed design, written to REPORT;
# the design is left as it was
proc trial_route {report} {
  check_routability -report_file $report
}

# Static drop of a block's NET at CORNER, fed at each of its ports as the
# parent's grid feeds them, with the pins' voltages written to FILE
proc drop_fed_at_ports {net corner file} {
  analyze_power_grid -net $net -corner $corner -fed_at_ports -voltage_file $file
}

# Workload activity for the steps that follow: a VCD of the block's ports
# as the testbench drove them, under SCOPE, which placement and repairs
# then price
proc power_test_start {vcd scope} {
  set_power_test -input_vcd $vcd -scope $scope
}

# Power of that workload on the present wires, played on the netlist from
# the ports' VCD, into FILE
proc power_on_workload {vcd scope file} {
  sta::redirect_string_begin
  report_power_profile -input_vcd $vcd -scope $scope
  report_power
  set text [sta::redirect_string_end]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}
