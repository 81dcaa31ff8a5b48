# ----------------------------------------------------------------------
# eco.tcl    Functional ECO on the routed top database
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   ECO_START  ECO_CONES  ECO_DIR

source $::env(FLOW_DIR)/lgt_tile/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/lgt_tile/figures.tcl

set ::clock_tree_built 1
open_tile $::env(ECO_START) $level_dir/synth/$design.sdc
set_propagated_clock [all_clocks]

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $level_dir/reports/eco
file mkdir $reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
source $::env(ECO_CONES)

# Every cell of the start keeps its place; the ECO's own cells are listed
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set added   {}
set removed {}
set touched [dict create]

# ----------------------------------------------------------------------
# Signals of the patch
# ----------------------------------------------------------------------

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc new_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $name
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# An input port reaches the logic through its own buffer, as every
# switching port does; a port that the release left unread gets one now.
proc port_signal {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_port_[string map {[ _ ] {}} $name]"]
    $port connect $net
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set buffer [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $sinks] > 0} {
    error "eco: port $name drives [llength $sinks] pins, not one buffer"
  }
  # Names without brackets, which the parasitics would read as bus bits
  set plain [string map {[ _ ] {}} $name]
  set buffer [new_inst $::eco_port_buffer "eco_input_$plain"]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $::block "eco_input_net_$plain"]
  [$buffer findITerm Y] connect $out
  touch $net
  return $out
}

proc signal {token} {
  set kind [lindex [split $token :] 0]
  set rest [string range $token [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      return [net_named $rest]
    }
    port {
      return [port_signal $rest]
    }
    pin {
      set split [string last : $rest]
      set inst_name [string range $rest 0 [expr {$split - 1}]]
      set pin [string range $rest [expr {$split + 1}] end]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: the routed design has no $inst_name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin"]
        [$inst findITerm $pin] connect $net
      }
      touch $net
      return $net
    }
    default {
      error "eco: constant or unknown signal $token"
    }
  }
}

proc connect_pins {inst pins} {
  foreach {pin token} $pins {
    set net [signal $token]
    [$inst findITerm $pin] connect $net
  }
}

set eco_port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Cones and registers
# ----------------------------------------------------------------------

global_route -start_incremental

foreach cell $eco_cells {
  lassign $cell name master pins
  connect_pins [new_inst $master $name] $pins
}

set eco_flops [dict create]
foreach register $eco_registers {
  lassign $register name master pins peers
  set inst [new_inst $master $name]
  connect_pins $inst $pins
  dict set eco_flops $name $peers
}

# A changed output keeps its port buffer, which now takes the new cone.
# The logic that drove it before is removed where nothing else reads it.
set orphans {}
foreach output $eco_outputs {
  lassign $output port_name token
  set net [[$block findBTerm $port_name] getNet]
  set buffer {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: $port_name is not driven by a port buffer"
  }
  set input [$buffer findITerm A]
  lappend orphans [[$input getNet] getName]
  $input disconnect
  $input connect [signal $token]
  puts "eco: $port_name now from [[$input getNet] getName]"
}

# A register whose input cone changed keeps its place and its clock, and
# its data pin takes the new cone in the same way.
foreach input $eco_inputs {
  lassign $input register pin token
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: the routed design has no $register"
  }
  set iterm [$inst findITerm $pin]
  lappend orphans [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [signal $token]
  puts "eco: $register/$pin now from [[$iterm getNet] getName]"
}

# ----------------------------------------------------------------------
# Logic left without loads
# ----------------------------------------------------------------------

proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} { return 1 }
  }
  return 0
}

proc combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  set name [$master getName]
  if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} { return 0 }
  return [expr {![string match TAP* $name]}]
}

while {[llength $orphans] > 0} {
  set orphans [lassign $orphans name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[loaded $net]} {
    touch $net
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  dict unset touched [$net getName]
  if {$driver eq "" || ![combinational $driver] || ![dict exists $start_status [$driver getName]]} {
    if {$driver eq ""} { odb::dbNet_destroy $net }
    continue
  }
  set other_loaded 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} { set other_loaded 1 }
  }
  if {$other_loaded} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend orphans {*}$inputs
}
puts "eco: [llength $added] cells added, [llength $removed] removed: $removed"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it joins, repeated so
# that a cell between new cells follows them, then the placer legalizes
# the new cells alone while every start cell is locked.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set position [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} continue
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } elseif {[dict exists $start_status $other_name] && ![[$other_inst getMaster] isBlock]} {
          lassign [centre $other_inst] x y
        } else {
          continue
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $name [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
    }
  }
}
foreach name $added {
  if {![dict exists $position $name]} {
    error "eco: no place found for $name"
  }
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $position $name]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect

# ----------------------------------------------------------------------
# Clock, scan enable and chains of the new registers
# ----------------------------------------------------------------------

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst names {pattern *}} {
  set best {}
  set best_distance {}
  foreach name $names {
    set other [$::block findInst $name]
    if {$other eq "NULL" || ![string match $pattern [[$other getMaster] getName]]} continue
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: nothing near [$inst getName] among [llength $names] registers"
  }
  return $best
}

# Each new register joins the clock at the leaf of its nearest register
# on the same clock, and is put into the chain after the nearest scan
# register of that clock, so that the chain keeps to one clock.
set chain_changes {}
dict for {name peers} $eco_flops {
  set inst  [$block findInst $name]
  set clock_peer [nearest $inst $peers]
  set clock_net  [[$clock_peer findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net

  set chain_peer [nearest $inst $peers SDFH*]
  [$inst findITerm SE] connect [[$chain_peer findITerm SE] getNet]
  touch [[$chain_peer findITerm SE] getNet]

  set link [[$chain_peer findITerm QN] getNet]
  set next {}
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next eq ""} {
    error "eco: [$chain_peer getName] ends its chain; no register follows it"
  }
  set own [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  $next disconnect
  $next connect $own
  touch $link
  touch $own
  lappend chain_changes [list $name [$chain_peer getName] [[$next getInst] getName] [$clock_net getName]]
  puts "eco: $name on clock net [$clock_net getName], in the chain between [$chain_peer getName] and [[$next getInst] getName]"
}

set record [open $reports/chains.tsv w]
puts $record "register\tafter\tbefore\tclock_net"
foreach change $chain_changes {
  puts $record [join $change \t]
}
close $record

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The nets whose pins changed lose their wires and are routed again with
# the new ones; every other wire of the start stays.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion $reports/groute_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
report_tile_stage eco_groute $reports/groute [list overflow [route_overflow $congestion]]

lassign [split $route_signal_layers -] bottom top
set violations $reports/route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations -verbose 1
set router_drc [detailed_route_num_drvs]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

set record [open $reports/changes.txt w]
puts $record "cells_added\t[llength $added]"
puts $record "cells_removed\t[llength $removed]"
puts $record "nets_touched\t[dict size $touched]"
puts $record "added\t[lsort $added]"
puts $record "removed\t[lsort $removed]"
puts $record "nets\t[lsort [dict keys $touched]]"
close $record

save_stage $level_dir/route $design
time_routed_wires $level_dir/route/$design.spef
report_tile_stage eco_route $reports/route [list router_drc $router_drc]
