# ----------------------------------------------------------------------
# timer_case.tcl    Clock gate case: is the gated flop timed
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  CASE_DIR  CASE_SDC (file name in CASE_DIR)

source $::env(FLOW_DIR)/common/kit.tcl

set dir $::env(CASE_DIR)
set sdc $dir/$::env(CASE_SDC)
foreach file [list $dir/icg_shift.v $sdc] {
  if {![file exists $file]} {
    error "timer case: $file is missing"
  }
}

foreach file [kit_libs slow] {
  read_liberty $file
}
read_verilog $dir/icg_shift.v
link_design icg_shift
read_sdc $sdc

# ----------------------------------------------------------------------
# Gated flop
# ----------------------------------------------------------------------

report_edges -from u_icg/CLK -to u_icg/GCLK
report_disabled_edges
report_checks -path_delay min_max -through u_flop/SI -format full_clock_expanded

# The flop is timed when its scan input has a hold check and the rising
# clock reaches it through the gate's CLK to GCLK arc.
set timed 0
set paths [find_timing_paths -path_delay min -through [get_pins u_flop/SI]]
foreach path $paths {
  if {[get_property $path endpoint_clock] ne ""} {
    set timed 1
  }
}
set rise [get_property [get_pins u_flop/CLK] arrival_max_rise]
if {[string is double -strict $rise] && abs($rise) < 1e6} {
  set rise [format "%.1f ps" $rise]
} else {
  set rise none
}
puts "timer case $::env(CASE_SDC): flop [expr {$timed ? "timed" : "NOT TIMED"}], rising clock at u_flop/CLK $rise"
check_setup -verbose -unconstrained_endpoints
if {!$timed} {
  exit 1
}
