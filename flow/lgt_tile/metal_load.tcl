# ----------------------------------------------------------------------
# metal_load.tcl    Wires of the routed changed nets into the base
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   METAL_ROUTED  PART_ABSTRACT  LEVEL_DIR
#
# The edited database takes the wiring of each changed net from the DEF
# that metal_route.tcl wrote, so that every other object of the base
# stays as it was, in its order.

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set ::clock_tree_built 1
open_tile $level_dir/edit/$design.odb $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $level_dir/reports/metal

# ----------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------

proc def_net_wiring {file names} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    error "metal load: no NETS section in $file"
  }
  set wiring [dict create]
  foreach block [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $block -> name]} continue
    set name [string map {\\ {}} $name]
    if {$name ni $names} continue
    set at [string first "+ ROUTED" $block]
    dict set wiring $name [expr {$at < 0 ? "" : [string range $block [expr {$at + 8}] end]}]
  }
  foreach name $names {
    if {![dict exists $wiring $name]} {
      error "metal load: no $name in $file"
    }
  }
  return $wiring
}

# A path of DEF regular wiring: a layer, then points, vias and rects
proc encode_path {encoder tokens} {
  set layer [$::tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    error "metal load: no layer [lindex $tokens 0]"
  }
  $encoder newPath $layer ROUTED
  set x ""
  set y ""
  set i 1
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "("} {
      set close [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      lassign $values px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {$ext ne ""} {
        $encoder addPoint $x $y $ext
      } else {
        $encoder addPoint $x $y
      }
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      set i [expr {$i + 7}]
    } else {
      set via [$::tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$::block findVia $token]
        if {$via eq "NULL"} {
          error "metal load: no via or keyword $token in the wiring"
        }
        $encoder addVia $via
      }
      incr i
    }
  }
}

set predicted [split [string trim [read [open $reports/predicted_nets.txt]]] \n]
set wiring [def_net_wiring $::env(METAL_ROUTED) $predicted]
set encoder [odb::new_dbWireEncoder]
dict for {name text} $wiring {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "metal load: $name is still wired in the edited database"
  }
  # A net left with one pin, such as a tie whose spare was taken, has none
  if {$text eq ""} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal load: $name has pins to join but no wiring in $::env(METAL_ROUTED)"
    }
    continue
  }
  set paths [regsub -all {\s+} [string map {( " ( " ) " ) "} [string trim $text]] " "]
  $encoder begin [odb::dbWire_create $net]
  foreach path [split [string map {" NEW " \x01} " $paths "] \x01] {
    set path [string trim $path]
    if {$path ne ""} {
      encode_path $encoder [split $path " "]
    }
  }
  $encoder end
}
puts "metal load: wiring of [dict size $wiring] nets taken from the routed copy"

# The spares and their ties stay held, as in the base
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

save_stage $level_dir/route $design
time_routed_wires $level_dir/route/$design.spef
report_tile_stage metal_route $reports/route

set used {}
set record [open $reports/spares_used.txt]
gets $record
while {[gets $record line] > 0} {
  lappend used [lindex [split $line \t] 2]
}
close $record
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $outputs -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/setup_through.txt
report_checks -path_delay min -corner fast -through $outputs -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/hold_through.txt
