# ----------------------------------------------------------------------
# figures.tcl    Tile stage figures, clock balance, buffer trees
# ----------------------------------------------------------------------

# Stage summary with setup at the fast corner as well
proc report_tile_stage {stage dir {extra {}}} {
  set fast [list \
    setup_wns_fast [format "%.1f ps" [worst_slack -max -corner fast]] \
    setup_tns_fast [format "%.1f ps" [total_negative_slack -max -corner fast]]]
  report_stage $stage $dir [concat $fast $extra]
}

# Buffers, levels and largest fanout of the tree that a port drives,
# through buffers and inverters
proc buffer_tree {port} {
  set block  [ord::get_db_block]
  set nets   [list [[$block findBTerm $port] getNet]]
  set levels 0
  set count  0
  set widest 0
  set sinks  0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr count
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  if {$count == 0} {
    error "$port has no buffer tree"
  }
  format "%d buffers, %d levels, %d sinks, fanout up to %d" $count $levels $sinks $widest
}

# Early and late arrival of the rising clk edge at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] ($corner)"
  }
  list $early $late
}

# Insertion delay of the partition at a corner: its Liberty's late clock
# tree path of the rising edge, read at the table's middle slew
proc part_insertion {corner} {
  set in [open [dict get $::part_libs $corner]]
  set text [read $in]
  close $in
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} \
        $text -> values]} {
    error "[dict get $::part_libs $corner] has no max_clock_tree_path"
  }
  set values [split $values ,]
  lindex $values [expr {[llength $values] / 2}]
}

# Balance of clk at each corner: the mean arrival at the top's registers
# against each partition's registers, its pin arrival plus insertion
proc report_balance {file} {
  set out [open $file w]
  puts $out [format "%-12s %-6s %10s %10s %10s %10s" instance corner pin_late insertion registers offset]
  foreach corner [session_corners] {
    set top [mean_clock_arrival clk $corner]
    set insertion [part_insertion $corner]
    puts $out [format "%-12s %-6s %10s %10s %10.1f %10s" top $corner - - $top -]
    foreach name [concat $::west_parts $::east_parts] {
      lassign [clock_arrival [get_pins $name/clk] $corner] early late
      set registers [expr {($early + $late) / 2 + $insertion}]
      puts $out [format "%-12s %-6s %10.1f %10.1f %10.1f %10.1f" $name $corner $late $insertion \
        $registers [expr {$registers - $top}]]
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Nets that join partition pins alone, the straight connections of the
# channels, kept from repair so that hold pads go into the slab instead
proc keep_channel_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set outside 0
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set outside 1
        break
      }
    }
    if {!$outside} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set_dont_touch [get_nets $names]
  }
  return [llength $names]
}
