# ----------------------------------------------------------------------
# cts.tcl    Clock tree, then setup and hold repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/lgt_part/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

set sdc $level_dir/synth/$design.sdc
open_stage $level_dir/place/$design.odb $sdc
power_workload_start cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked
# well apart from the registers that they exchange data with. Their clock
# pins leave the clock net here and join the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/$pin is not on the clock net"
    }
    $iterm disconnect
    lappend memory_clock_pins $iterm
  }
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -apply_ndr $cts_ndr

# ----------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------

# Leaf nets of the ungated tree: nets that reach register clock pins from
# clk through buffers alone. Gated branches are left out, since the
# memories must see every edge.
proc ungated_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[ungated_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* $master]} {
      incr sinks
    } elseif {[string match INV* $master]} {
      error "cts: inverter [$inst getName] in the clock tree"
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "cts: leaf net [$net getName] has no driver"
}

# Each memory gets a buffer of its own beside its clock pins, fed from the
# net of the root buffer above the nearest ungated leaf, so that it is
# clocked ahead of the registers. Its inputs need 50 ps of hold, which an
# early clock gives without hold buffers, and its read and write paths
# have time to spare. Two clock pins of 25 fF would slow a shared leaf by
# over 100 ps.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves [ungated_leaves $clock_net]
puts "cts: [llength $leaves] ungated leaf nets"
set memory_buffer [[ord::get_db] findMaster $cts_memory_buffer]
set index 0
foreach inst [lsort -unique [lmap iterm $memory_clock_pins {$iterm getInst}]] {
  lassign [[$inst findITerm [lindex $sram_clock_pins 0]] getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign [driver_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lassign $best distance leaf

  # Up the tree to the net below the clock port
  set parent $leaf
  while {[llength [[set above [[[driver_of $parent] findITerm A] getNet]] getBTerms]] == 0} {
    set parent $above
  }

  set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  set box [$inst getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] - [$memory_buffer getWidth]}]
  $buffer setLocation $side [expr {min($y, [[$block getDieArea] yMax] - round($kit_row * $dbu))}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, as %s" [$inst getName] [$buffer getName] \
    [$parent getName] [$leaf getName]]
  incr index
}

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

if {[info exists scan_reorder] && $scan_reorder} {
  source $::env(FLOW_DIR)/common/scan_reorder.tcl
  reorder_chains $level_dir/reports/scan_chains.tsv $level_dir/reports/scan_chains_cts.tsv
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
report_stage cts_tree $level_dir/reports/cts_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

if {[info exists spare_points]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  puts "cts: [hold_spare_flops] spare flops held"
}

repair_design -max_wire_length $place_max_wire
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/cts $design
report_clock_skew -digits 1 > $level_dir/reports/cts_skew.txt
report_stage cts $level_dir/reports/cts
stage_table $level_dir/reports
