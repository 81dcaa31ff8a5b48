# ----------------------------------------------------------------------
# spares.tcl    Spare cell sets on a grid
# ----------------------------------------------------------------------

# Sourced by a level's place.tcl after global placement, when its settings
# hold spare_points. Each set is a cluster of spare_set's cells around its
# point, fixed on free sites, with one tie-low cell for every spare input.
# The spare flops take the clock of most registers around the point and
# the scan enable of the nearest scan flop, and join the scan chains like any
# other flop. Spare gates keep their outputs open.

# One set: kind, cell and count. Flops and gates are LVT; sets among clk
# logic take the first spare_fast cells of a kind in SLVT.
set spare_set {
  {nand2 NAND2x1_ASAP7_75t_L   4}
  {nor2  NOR2x1_ASAP7_75t_L    4}
  {inv   INVx1_ASAP7_75t_L     4}
  {aoi21 AOI21x1_ASAP7_75t_L   2}
  {oai21 OAI21x1_ASAP7_75t_L   2}
  {xor2  XOR2x2_ASAP7_75t_L    1}
  {buf   BUFx6f_ASAP7_75t_L    1}
  {flop  SDFHx1_ASAP7_75t_L    2}
}
set spare_fast {nand2 1 inv 1}

proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  lsort -integer -index 0 $rows
}

# Spans of fixed cells and macros, by the rows that they cover
proc spare_taken {} {
  set taken [dict create]
  set first [lindex $::spare_row_list 0 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} continue
    set box [$inst getBBox]
    set low  [expr {max(0, ([$box yMin] - $first) / $::spare_row_step)}]
    set high [expr {([$box yMax] - $first - 1) / $::spare_row_step}]
    for {set row $low} {$row <= $high} {incr row} {
      dict lappend taken [expr {$first + $row * $::spare_row_step}] [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc spare_free {taken y x width} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Places a cell of WIDTH on the free site nearest to (X, Y), searching
# rows outwards from Y; returns {x y orient}
proc spare_site {x y width} {
  set step $::spare_site_step
  set best {}
  foreach row $::spare_row_list {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy > [lindex $best 0]} continue
    set start [expr {$row_x0 + (($x - $row_x0) / $step) * $step}]
    for {set offset 0} {$offset < 2000} {incr offset} {
      set found ""
      foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        if {[spare_free $::spare_taken_map $row_y $candidate $width]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + abs($found - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $found $row_y $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}] um"
  }
  lrange $best 1 end
}

proc spare_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [spare_site $x $y $width] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend ::spare_taken_map $site_y [list $site_x [expr {$site_x + $width}]]
  return [expr {$site_x + $width}]
}

# Registers and scan flops with their centres, for the nearest-register
# rules
proc spare_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock $::spare_clocks {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      set box [$inst getBBox]
      lappend found [list $clock [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  return $found
}

proc spare_nearest {registers x y {master_pattern *}} {
  set best ""
  set distance 0
  foreach entry $registers {
    lassign $entry clock rx ry inst
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $entry
      set distance $d
    }
  }
  return $best
}

# The clock of most registers within spare_region_radius of a point, else
# of the nearest register
proc spare_region_clock {registers x y} {
  set radius [expr {round($::spare_region_radius * $::spare_dbu)}]
  set counts [dict create]
  foreach entry $registers {
    lassign $entry clock rx ry
    if {abs($rx - $x) + abs($ry - $y) <= $radius} {
      dict incr counts $clock
    }
  }
  if {[dict size $counts] == 0} {
    return [lindex [spare_nearest $registers $x $y] 0]
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# ----------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------

proc insert_spares {} {
  set block [ord::get_db_block]
  set ::spare_dbu       [$block getDbUnitsPerMicron]
  set ::spare_site_step [expr {round($::kit_site_step * $::spare_dbu)}]
  set ::spare_row_step  [expr {round($::kit_row * $::spare_dbu)}]
  set ::spare_row_list  [spare_rows]
  set ::spare_taken_map [spare_taken]
  set registers [spare_registers]
  set cluster_width [expr {round($::spare_cluster_width * $::spare_dbu)}]
  set count 0
  set report {}

  set index 0
  foreach point $::spare_points {
    lassign $point px py clock
    set x [expr {round($px * $::spare_dbu)}]
    set y [expr {round($py * $::spare_dbu)}]
    set set_name [format "spare_%s%02d" $::spare_prefix $index]

    if {$clock eq ""} {
      set clock [spare_region_clock $registers $x $y]
    }
    if {$clock eq ""} {
      error "spares: no register near set $set_name"
    }
    set scan_flop [spare_nearest $registers $x $y SDF*]
    set scan_enable [[[lindex $scan_flop 3] findITerm SE] getNet]
    set clock_net [[$block findBTerm $clock] getNet]

    # Tie first, then the gates and flops in rows of the cluster's width
    set tie [odb::dbInst_create $block [spare_master [lindex $::kit_tie_low 0]] ${set_name}_tie]
    set low [odb::dbNet_create $block ${set_name}_low]
    [$tie findITerm [lindex $::kit_tie_low 1]] connect $low
    set cells [list $tie]
    foreach entry $::spare_set {
      lassign $entry kind master_name number
      set fast_number 0
      if {$clock in $::spare_fast_clocks && [dict exists $::spare_fast $kind]} {
        set fast_number [dict get $::spare_fast $kind]
      }
      for {set n 0} {$n < $number} {incr n} {
        set name_master $master_name
        if {$n < $fast_number} {
          set name_master [regsub {_L$} $master_name _SL]
        }
        set inst [odb::dbInst_create $block [spare_master $name_master] ${set_name}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
          switch -- [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $clock_net }
            SE      { $iterm connect $scan_enable }
            SI      {}
            default { $iterm connect $low }
          }
        }
        lappend cells $inst
      }
    }

    set row_x $x
    set row_y $y
    foreach inst $cells {
      set end [spare_place $inst $row_x $row_y]
      if {$end - $x > $cluster_width} {
        set row_x $x
        set row_y [expr {$row_y + $::spare_row_step}]
      } else {
        set row_x $end
      }
      if {![string match SDF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set_dont_touch [get_nets ${set_name}_low]

    incr count [llength $cells]
    lappend report [format "%s  %3d cells  at %8.3f %8.3f um  clock %s" $set_name [llength $cells] $px $py $clock]
    incr index
  }

  # Buffers beside pin groups, each with its own tie
  set index 0
  foreach point $::spare_pin_points {
    lassign $point px py
    set x [expr {round($px * $::spare_dbu)}]
    set y [expr {round($py * $::spare_dbu)}]
    set set_name [format "spare_%spin%02d" $::spare_prefix $index]
    set tie [odb::dbInst_create $block [spare_master [lindex $::kit_tie_low 0]] ${set_name}_tie]
    set low [odb::dbNet_create $block ${set_name}_low]
    [$tie findITerm [lindex $::kit_tie_low 1]] connect $low
    set buffer [odb::dbInst_create $block [spare_master $::spare_pin_buffer] ${set_name}_buffer_0]
    [$buffer findITerm A] connect $low
    set end [spare_place $buffer $x $y]
    spare_place $tie $end $y
    set_dont_touch [get_cells [list ${set_name}_tie ${set_name}_buffer_0]]
    set_dont_touch [get_nets ${set_name}_low]
    incr count 2
    lappend report [format "%s    2 cells  at %8.3f %8.3f um" $set_name $px $py]
    incr index
  }

  puts "spares: $count cells in [llength $::spare_points] sets and [llength $::spare_pin_points] pin buffers"
  puts [join $report \n]
  return $report
}

# Spare flops join the tree free, since the tree builder stops on a
# dont_touch sink; once it is built they are held like the other spares.
proc hold_spare_flops {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  return [llength $names]
}
