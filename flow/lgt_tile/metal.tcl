# ----------------------------------------------------------------------
# metal.tcl    Metal-only revision on the routed, filled base
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   METAL_START  METAL_TAPS  METAL_CELLS  LEVEL_DIR
#
# Connects the mapped difference to free spares and writes the edited
# layout, with the changed nets unrouted and their list.

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set ::clock_tree_built 1
open_tile $::env(METAL_START) $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $level_dir/reports/metal
file mkdir $reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
source $::env(METAL_TAPS)
source $::env(METAL_CELLS)

set cells_before [llength [$block getInsts]]
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# ----------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {}
}

proc tie_net {inst} {
  regsub {_(nand2|nor2|inv|aoi21|oai21|xor2|buf|flop|buffer)_[0-9]+$} [$inst getName] {_low} name
  $::block findNet $name
}

# A spare is free while every input but a flop's clock, enable and chain
# pins is on its set's tie and its output is open (a flop's QN is in its
# chain)
proc free {inst} {
  set low [tie_net $inst]
  if {$low eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI QN}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The clock port that a flop's clock net comes from, through the tree's
# buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 30} {incr hop} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend spares $inst
  }
}
set free_before [llength [lmap inst $spares {expr {[free $inst] ? $inst : [continue]}}]]

proc nearest_free {master x y {clock ""}} {
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {[base_master [[$inst getMaster] getName]] ne [base_master $master]} continue
    if {[string match *pin* [$inst getName]] || ![free $inst]} continue
    if {$clock ne "" && [clock_port $inst] ne $clock} continue
    lassign [centre $inst] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $master[expr {$clock ne "" ? " on $clock" : ""}]"
  }
  return $best
}

proc release {inst} { $inst setDoNotTouch 0 }
proc hold {inst} { $inst setDoNotTouch 1 }

# The spares' tie nets are dont_touch, and stay so
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# ----------------------------------------------------------------------
# Inputs of the difference
# ----------------------------------------------------------------------

proc tap {key} {
  if {![dict exists $::metal_taps $key]} {
    error "metal: no tap $key"
  }
  set net [$::block findNet [dict get $::metal_taps $key]]
  if {$net eq "NULL"} {
    error "metal: the base has no net [dict get $::metal_taps $key] for $key"
  }
  return $net
}

set error_first [$block findInst [dict get $metal_taps error_first_flop]]
lassign [centre $error_first] anchor_x anchor_y

# RO_WRITE: the nearest free spare flop of an hclk set
set flop [nearest_free SDFHx1_ASAP7_75t_L $anchor_x $anchor_y hclk]
set ro_write_qn [[$flop findITerm QN] getNet]

# hwdata[2] through the spare buffer nearest its pin
set port [$block findBTerm {hwdata[2]}]
set port_net [$port getNet]
if {$port_net eq "NULL"} {
  set port_net [odb::dbNet_create $block {hwdata[2]}]
  $port connect $port_net
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_buffer ""
foreach inst $spares {
  if {![string match spare_*pin*_buffer_* [$inst getName]] || ![free $inst]} continue
  lassign [centre $inst] ix iy
  set d [expr {abs($ix - $pin_x) + abs($iy - $pin_y)}]
  if {$pin_buffer eq "" || $d < $pin_distance} {
    set pin_buffer $inst
    set pin_distance $d
  }
}
if {$pin_buffer eq ""} {
  error "metal: no free spare buffer for hwdata\[2\]"
}
release $pin_buffer
reconnect [$pin_buffer findITerm A] $port_net
set hwdata2 [odb::dbNet_create $block metal_hwdata2]
reconnect [$pin_buffer findITerm Y] $hwdata2
hold $pin_buffer

set inputs [dict create \
  write_mapped   [tap write_mapped] \
  haddr2         [tap haddr\[2\]] \
  haddr4         [tap haddr\[4\]] \
  hresetn        [tap hresetn] \
  error_first_in [tap error_first_in] \
  ro_write_qn    $ro_write_qn \
  hwdata2        $hwdata2 \
  write_q_qn     [tap write_q_qn]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set inputs "index_qn\[$bit\]" [tap "index_qn\[$bit\]"]
  dict set inputs "hrdata_old\[$bit\]" [tap "hrdata_old\[$bit\]"]
}
foreach key {write_error write_error_n read_error read_error_n read_id read_id_n} {
  if {[dict exists $metal_taps $key]} {
    dict set inputs $key [tap $key]
  }
}

# Outputs and the cells' own nets are new
set nets [dict create]
proc difference_net {name} {
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $::nets $name]} {
    set plain [string map {[ _ ] {} . _} $name]
    dict set ::nets $name [odb::dbNet_create $::block metal_$plain]
  }
  dict get $::nets $name
}

# ----------------------------------------------------------------------
# Spares for the mapped cells
# ----------------------------------------------------------------------

# Each cell goes to the nearest free spare of its kind from the mean of
# the base pins on its nets, or the register file where it has none.
proc anchor {pins} {
  set xs {}
  set ys {}
  dict for {pin name} $pins {
    if {![dict exists $::inputs $name]} continue
    foreach iterm [[dict get $::inputs $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return [list $::anchor_x $::anchor_y]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set used [dict create]
set mapping {}
foreach cell $metal_cells {
  lassign $cell name master pins
  lassign [anchor $pins] x y
  set spare [nearest_free $master $x $y]
  release $spare
  dict for {pin net_name} $pins {
    reconnect [$spare findITerm $pin] [difference_net $net_name]
  }
  hold $spare
  dict lappend used [base_master $master] [$spare getName]
  lappend mapping [list $name $master [$spare getName]]
}

# The new inputs of the flops and the port buffers
reconnect [$error_first findITerm D] [difference_net error_first_d]
release $flop
reconnect [$flop findITerm D] [difference_net ro_write_d]
hold $flop
dict lappend used SDFHx1 [$flop getName]
dict lappend used BUFx6f [$pin_buffer getName]
for {set bit 0} {$bit < 3} {incr bit} {
  set buffer [$block findInst [dict get $metal_taps "hrdata_buffer\[$bit\]"]]
  set held [$buffer isDoNotTouch]
  release $buffer
  reconnect [$buffer findITerm A] [difference_net "hrdata\[$bit\]"]
  if {$held} { hold $buffer }
}

# No cell is added or removed
if {[llength [$block getInsts]] != $cells_before} {
  error "metal: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# ----------------------------------------------------------------------
# Records before routing
# ----------------------------------------------------------------------

set record [open $reports/spares_used.txt w]
puts $record "difference cell\tcell\tspare"
foreach entry $mapping {
  puts $record [join $entry \t]
}
puts $record "\nkind\tcount\tspares"
dict for {kind names} $used {
  puts $record "$kind\t[llength $names]\t[join $names { }]"
}
close $record

# Sets with every cell free, and their distance from the register file
set sets [dict create]
foreach inst $spares {
  if {![regexp {^(spare_t[0-9]+)_} [$inst getName] -> set_name]} continue
  dict lappend sets $set_name $inst
}
set record [open $reports/free_sets.txt w]
puts $record "set\tfree cells\tcells\tdistance from error_first_q (um)\tclock"
dict for {set_name members} $sets {
  set free_count [llength [lmap inst $members {expr {[free $inst] ? $inst : [continue]}}]]
  lassign [centre [lindex $members 0]] x y
  set clock [clock_port [lindex [lmap inst $members {expr {[string match *flop* [$inst getName]] ? $inst : [continue]}}] 0]]
  puts $record [format "%s\t%d\t%d\t%.1f\t%s" $set_name $free_count [llength $members] \
    [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}] $clock]
}
close $record

set predicted [lsort [dict keys $touched]]
set record [open $reports/predicted_nets.txt w]
puts $record [join $predicted \n]
close $record
puts "metal: [llength $mapping] cells of the difference, the RO_WRITE flop [$flop getName] and the\
  buffer [$pin_buffer getName] on spares; [llength $predicted] nets to route again"

# ----------------------------------------------------------------------
# Edited layout
# ----------------------------------------------------------------------

# The changed nets lose their wires. The router then runs on a copy in
# which every other net's wires are fixed (metal_route.tcl).
foreach name $predicted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $level_dir/edit
write_db $level_dir/edit/$design.odb
write_def $level_dir/edit/$design.def
