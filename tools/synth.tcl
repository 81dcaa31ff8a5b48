# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   SYNTH_TOP  SYNTH_RTL  SYNTH_SDC  SYNTH_OUT  THREADS  FLOW_DIR

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)
file mkdir $out

source $::env(FLOW_DIR)/common/kit.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

read_liberty -dont_use $kit_dont_use {*}[kit_libs slow]

# Views of hardened blocks, for the top level
if {[info exists ::env(SYNTH_MACRO_LIBS)]} { read_liberty {*}$::env(SYNTH_MACRO_LIBS) }
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs
if {[info exists ::env(SYNTH_MACRO_LEFS)]} { read_lef {*}$::env(SYNTH_MACRO_LEFS) }
flow_source $kit_rc_script

set_tie_cells -per_port -low $kit_tie_low -high $kit_tie_high

# Port budgets count from the mean clock arrival at the registers
# (at_mean_arrival), so ports are timed against the registers' own edge,
# without the tree's latency.
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers stay as written and store the value of the source, so that
# the RTL check of sign-off and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_results            > $out/results.txt
report_estimate           > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat   > $out/cells.txt
report_self_check         > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v

# The constraints as synthesis read them, for the layout
set in [open $sdc]
set text [netlist_names [read $in]]
close $in
set copy [open $out/$top.sdc w]
puts -nonewline $copy $text
close $copy
