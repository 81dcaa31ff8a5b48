# ----------------------------------------------------------------------
# cts.tcl    Top clock trees, then design, setup and hold repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set sdc $level_dir/synth/$design.sdc
open_tile $level_dir/place/$design.odb $sdc

set block   [ord::get_db_block]
set reports $level_dir/reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# clk reaches the partitions along the north strip and the top's
# registers in the slab. hclk stays in the slab.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -apply_ndr $cts_ndr -distance_between_buffers $cts_buffer_distance

# A leaf buffer that drives one partition's clk pin alone goes under that
# pin, as far as the 60-um hop from its own driver allows, so that the
# drop leaves the strip at the buffer. Placed some um along the strip, its
# wire can be routed there on M4, off the trunk's layer. The rest of the
# tree stays where the tree builder put it.
if {[info exists cts_drops_under_pins] && $cts_drops_under_pins} {
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round(($cts_buffer_distance - 1.0) * $dbu)}]
  set moved {}
  foreach name [concat $west_parts $east_parts] {
    set pin [[$block findInst $name] findITerm clk]
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2} {
      continue
    }
    set leaf [[lindex [lsearch -all -inline -not [$net getITerms] $pin] 0] getInst]
    set input [$leaf findITerm A]
    set parent {}
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set parent $term
      }
    }
    if {$parent eq {}} {
      continue
    }
    lassign [$parent getAvgXY] - parent_x parent_y
    set pin_box [$pin getBBox]
    set box     [$leaf getBBox]
    set width   [expr {[$box xMax] - [$box xMin]}]
    set target  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set room    [expr {$reach - abs([$box yMin] - $parent_y)}]
    set target  [expr {max($parent_x - $room, min($parent_x + $room - $width, $target))}]
    $leaf setLocation [expr {$target - $target % round(0.054 * $dbu)}] [$box yMin]
    lappend moved $leaf
  }

  # Buffers that the tree builder put a full hop apart stand a little
  # over it once measured between pins: each such load steps back towards
  # its driver.
  set limit [expr {round(($cts_buffer_distance - 1.0) * $dbu)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set source {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source $term
      }
    }
    if {$source eq {} || ![string match clkbuf_* [[$source getInst] getName]]} {
      continue
    }
    lassign [$source getAvgXY] - source_x source_y
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {$term eq $source || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      lassign [$term getAvgXY] - load_x load_y
      set excess [expr {abs($load_x - $source_x) + abs($load_y - $source_y) - $limit}]
      if {$excess > 0} {
        set step [expr {$load_x > $source_x ? -$excess : $excess}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        lappend moved $inst
      }
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "cts: [llength $moved] clock buffers moved: leaf buffers towards the partitions' clk pins, loads back within a hop"
}

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
free_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tile_stage cts_tree $reports/cts_tree
report_balance $reports/cts_tree/balance.txt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The wire limit also gives scan_en and the chains along the strip their
# repeaters.
if {[info exists spare_points]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  puts "cts: [hold_spare_flops] spare flops held"
}

if {[info exists keep_channels] && $keep_channels} {
  puts "cts: [keep_channel_nets] channel nets kept from repair"
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/cts $design
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -include_internal_latency -digits 1 >> $reports/cts_skew.txt
report_tile_stage cts $reports/cts [list scan_en_tree [buffer_tree scan_en]]
report_balance $reports/cts/balance.txt
stage_table $reports
