# ----------------------------------------------------------------------
# hclk_spares.tcl    Clock arrival at the hclk spare flops
# ----------------------------------------------------------------------

# Late arrival of hclk at the clock pin of every register on hclk, on the
# router's parasitics of the finished top at both corners, and that of
# the spare flops beside the range of the others. Writes HCLK_OUT.

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set ::clock_tree_built 1
open_tile $level_dir/finish/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/finish/$design.spef
}

set spares {}
set others {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "hclk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {[string match spare_* $name]} {
    lappend spares [list $name $arrival]
  } else {
    lappend others $arrival
  }
}
if {[llength $spares] == 0 || [llength $others] == 0} {
  error "hclk_spares: no hclk registers found"
}

set low  [tcl::mathfunc::min {*}$others]
set high [tcl::mathfunc::max {*}$others]
set out [open $::env(HCLK_OUT) w]
puts $out [format "hclk registers  %d, arrival %.1f to %.1f ps (late, the worse of the slow and fast corners)" [llength $others] $low $high]
foreach spare [lsort -index 0 $spares] {
  lassign $spare name arrival
  puts $out [format "%-36s %7.1f ps  %+6.1f ps from the range" $name $arrival \
    [expr {$arrival < $low ? $arrival - $low : ($arrival > $high ? $arrival - $high : 0.0)}]]
}
close $out
