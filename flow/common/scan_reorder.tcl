# ----------------------------------------------------------------------
# scan_reorder.tcl    Scan chains regrouped by clock leaf
# ----------------------------------------------------------------------

# Sourced by a level's cts.tcl once the tree is built. A shift hop between
# flops of two leaf buffers sees the skew between them, and at the fast
# corner most such hops needed a hold buffer. Each chain keeps its flops,
# its ends and its direction, but the flops of one leaf now follow each
# other: the leaves are taken in the order of their flops' mean position
# in the chain, and the flops of a leaf in their own order.

proc chain_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# The pin or port that takes the chain's last flop: found from scan_out
# back through buffers
proc chain_tail {port_name flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set load $port
  for {set hop 0} {$hop < 20} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan reorder: $port_name is not driven"
    }
    set inst [$driver getInst]
    if {[$inst getName] in $flops} {
      return $load
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "scan reorder: $port_name reaches [$inst getName], neither a buffer nor a chain flop"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan reorder: $port_name is more than 20 buffers from its chain"
}

proc flop_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The leaves in a nearest-neighbour tour from the chain's first flop, the
# leaf of its last flop kept for the end, so that the chain still starts
# and ends near its ports; the flops of a leaf in a nearest-neighbour walk
proc leaf_tour {flops leaves} {
  set points [dict create]
  foreach name $flops {
    dict set points $name [flop_centre $name]
  }
  set last_leaf [chain_leaf [[ord::get_db_block] findInst [lindex $flops end]]]
  lassign [dict get $points [lindex $flops 0]] x y
  set pending [dict keys $leaves]
  set order {}
  while {[llength $pending]} {
    set best ""
    set best_distance 0
    foreach leaf $pending {
      if {$leaf eq $last_leaf && [llength $pending] > 1} continue
      foreach member [dict get $leaves $leaf] {
        lassign [dict get $points [lindex $member 1]] mx my
        set d [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
    }
    set pending [lsearch -all -inline -not -exact $pending $best]
    set members [lmap member [dict get $leaves $best] {lindex $member 1}]
    while {[llength $members]} {
      set next ""
      foreach name $members {
        lassign [dict get $points $name] mx my
        set d [expr {abs($mx - $x) + abs($my - $y)}]
        if {$next eq "" || $d < $next_distance} {
          set next $name
          set next_distance $d
        }
      }
      lappend order $next
      lassign [dict get $points $next] x y
      set members [lsearch -all -inline -not -exact $members $next]
    }
  }
  return $order
}

proc chain_length {names} {
  set length 0
  set longest 0
  for {set i 1} {$i < [llength $names]} {incr i} {
    lassign [flop_centre [lindex $names [expr {$i - 1}]]] ax ay
    lassign [flop_centre [lindex $names $i]] bx by
    set hop [expr {abs($ax - $bx) + abs($ay - $by)}]
    incr length $hop
    set longest [expr {max($longest, $hop)}]
  }
  list $length $longest
}

proc reorder_chains {record_in record_out} {
  set block [ord::get_db_block]
  set chains [dict create]
  set file [open $record_in]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position flop
    dict lappend chains $chain $flop
  }
  close $file

  set orphans {}
  set lines {}
  set summary {}
  dict for {chain flops} $chains {
    set leaves [dict create]
    set position 0
    foreach name $flops {
      dict lappend leaves [chain_leaf [$block findInst $name]] [list $position $name]
      incr position
    }
    set order [leaf_tour $flops $leaves]

    set before 0
    set after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set a [$block findInst [lindex $flops [expr {$i - 1}]]]
      set b [$block findInst [lindex $flops $i]]
      if {[chain_leaf $a] ne [chain_leaf $b]} { incr before }
      set a [$block findInst [lindex $order [expr {$i - 1}]]]
      set b [$block findInst [lindex $order $i]]
      if {[chain_leaf $a] ne [chain_leaf $b]} { incr after }
    }

    # Rewire: the head net stays, each SI moves to the new predecessor's
    # output, and the tail's load moves to the new last flop
    set first [$block findInst [lindex $flops 0]]
    set head [[$first findITerm SI] getNet]
    set tail [chain_tail "scan_out\[$chain\]" $flops]
    foreach name $flops {
      set si [[$block findInst $name] findITerm SI]
      set old [$si getNet]
      if {$old ne $head} {
        lappend orphans $old
      }
      $si disconnect
    }
    set previous $head
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
      lappend orphans [$tail getNet]
      set owner [expr {[$tail getTypeName] eq "dbITerm" ? [$tail getInst] : ""}]
      set held [expr {$owner ne "" && [$owner isDoNotTouch]}]
      if {$held} {
        $owner setDoNotTouch 0
      }
      $tail disconnect
      $tail connect $previous
      if {$held} {
        $owner setDoNotTouch 1
      }
    }

    set position 0
    foreach name $order {
      lappend lines "$chain\t$position\t$name"
      incr position
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [chain_length $flops] length_before hop_before
    lassign [chain_length $order] length_after hop_after
    lappend summary [format "chain %s  %4d flops  %4d leaves  leaf changes %4d -> %4d  length %6.0f -> %6.0f um  longest hop %5.1f -> %5.1f um" \
      $chain [llength $order] [dict size $leaves] $before $after \
      [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] \
      [expr {$hop_before / double($dbu)}] [expr {$hop_after / double($dbu)}]]
  }

  # Buffers left driving nothing, back along their inputs
  set removed 0
  while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend orphans $input
    incr removed
  }

  set file [open $record_out w]
  puts $file "chain\tposition\tflop"
  puts $file [join $lines \n]
  close $file
  lappend summary "$removed buffers that fed only scan inputs removed"
  puts [join $summary \n]
  return $summary
}
