# ----------------------------------------------------------------------
# netlist_pins.tcl    Pin table of a placed or routed level
# ----------------------------------------------------------------------

# Writes one line a connected instance pin and one a port:
#   instance  master  pin  direction  net
# Usage: LEVEL_ODB=... PINS_OUT=... (router or OpenROAD session)

read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
set out [open $::env(PINS_OUT) w]
puts $out "instance\tmaster\tpin\tdirection\tnet"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list [$inst getName] $master [[$iterm getMTerm] getName] \
      [[$iterm getMTerm] getIoType] [$net getName]] \t]
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list PORT PORT [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $out
