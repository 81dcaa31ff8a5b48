# ----------------------------------------------------------------------
# pads.tcl    Hold pads trimmed to the routed hold
# ----------------------------------------------------------------------

# Hold repair pads a path at the tree's estimates, in whole buffers of 12
# to 17 ps at the fast corner, so on the routed wires some paths hold far
# more than the margin while their setup is tight. A pad is taken out
# where the path's hold at the fast corner, less the pad's own delay,
# still keeps the margin and a guard, one pad a path in a round.

# Delay of a pad at the fast corner: the later of its output's earliest
# arrivals less the earlier of its input's
proc pad_delay {name} {
  set in  [get_pins $name/A]
  set out [get_pins $name/Y]
  expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
            [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}
}

# The register pin or port at the end of a pad's chain of buffers
proc pad_end {inst} {
  for {set hop 0} {$hop < 20} {incr hop} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set next [[lindex $loads 0] getInst]
    if {![string match hold* [$next getName]]} {
      return "[$next getName]/[[[lindex $loads 0] getMTerm] getName]"
    }
    set inst $next
  }
  return ""
}

# Pads whose end matches ENDS (glob patterns of inst/pin) and whose setup
# slack lies under SETUP_BELOW. A pad is taken out where the hold at the
# fast corner keeps MARGIN plus GUARD without it; else a BUFx4 pad becomes
# a BUFx2 where the hold keeps them with 30 % less pad delay, an estimate
# of the smaller buffer at these loads (12 against 16.5 ps at the fast
# corner, 29 against 41 ps at the slow one). One change an end, the one
# that gives most. Returns {remove resize}, and writes a record of each.
proc trim_candidates {ends setup_below margin guard record} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch]} continue
    set end [pad_end $inst]
    if {$end eq ""} continue
    set wanted 0
    foreach pattern $ends {
      if {[string match $pattern $end]} { set wanted 1 }
    }
    if {!$wanted} continue
    set pin [get_pins $name/Y]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set delay [pad_delay $name]
    if {$setup >= $setup_below} continue
    if {$hold - $delay >= $margin + $guard} {
      lappend candidates [list $delay remove $setup $hold $name $end]
    } elseif {[string match BUFx4_* [[$inst getMaster] getName]] && $hold - 0.3 * $delay >= $margin + $guard} {
      lappend candidates [list [expr {0.3 * $delay}] resize $setup $hold $name $end]
    }
  }

  set remove {}
  set resize {}
  set taken [dict create]
  set out [open $record w]
  puts $out "pad\tchange\tend\tsetup_ps\thold_ps\tfast_delay_saved_ps\thold_after_ps"
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry saved change setup hold name end
    if {[dict exists $taken $end]} continue
    dict set taken $end 1
    lappend $change $name
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $change $end $setup $hold $saved [expr {$hold - $saved}]]
  }
  close $out
  list $remove $resize
}

# Nets that a router's violation report names
proc violation_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend nets $name
          }
        }
      }
    }
    close $in
  }
  lsort -unique $nets
}

# Takes the chosen pads out, or makes them BUFx2, and routes the nets on
# their pins again, with the nets that the detailed route left a
# violation on (REROUTE)
proc trim_pads {remove resize route_signal_layers route_iterations violations {reroute {}}} {
  set block [ord::get_db_block]
  set nets $reroute
  foreach name [concat $remove $resize] {
    set inst [$block findInst $name]
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  global_route -start_incremental
  if {[llength $remove]} {
    remove_buffers {*}$remove
  }
  foreach name $resize {
    set inst [$block findInst $name]
    regsub {^BUFx4_} [[$inst getMaster] getName] BUFx2_ smaller
    replace_cell $name $smaller
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  lassign [split $route_signal_layers -] bottom top
  detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -verbose 1
  detailed_route_num_drvs
}

# Pads that end at ENDS, and the worst setup and hold slack at those ends
proc pad_figures {ends} {
  set pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set end [pad_end $inst]
    foreach pattern $ends {
      if {$end ne "" && [string match $pattern $end]} {
        incr pads
        break
      }
    }
  }
  set pins [get_pins $ends]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold  [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  list $pads $setup $hold
}
