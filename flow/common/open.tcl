# ----------------------------------------------------------------------
# open.tcl    Session start: views, design, constraints
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  LEVEL_DIR  THREADS

source $::env(FLOW_DIR)/common/kit.tcl

# Steps that need the router's own commands (after_open_tile,
# trial_route, drop_fed_at_ports), from the file that make names
source $::env(PNR_HOOKS)

set level_dir $::env(LEVEL_DIR)

# Layout may size the LVT scan flops once they are swapped in.
set layout_dont_use [concat [lsearch -all -inline -not -exact $kit_dont_use SDFH*] \
  SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL]

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Slow for setup, fast for hold. A view for one corner alone (abstracts)
# is read by open_corner.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  read_lef $::kit_tech_lef
  foreach file [concat $::kit_cell_lefs $::kit_macro_lefs] {
    read_lef $file
  }
}

proc finish_open {sdc} {
  read_sdc $sdc
  free_ports
  hold_ports
  source $::kit_rc_script
  set_dont_use $::layout_dont_use
}

# Ports that the level's settings name in layout_free_ports are held by
# case analysis in every sign-off mode. The layout lets them switch, so
# that repair sees the paths of both values (scan shift and capture), and
# leaves the ports' own paths untimed, since they never switch in use.
proc free_ports {} {
  if {![info exists ::layout_free_ports]} {
    return
  }
  foreach port $::layout_free_ports {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# From a netlist: the floorplan
# Ports in layout_hold_ports (a dict of clock and port names) are static
# in the functional mode, which sets no hold on them, but another mode
# times their hold from the clock's mean arrival. The layout adds that
# requirement, so that hold repair pads their paths.
proc hold_ports {} {
  if {![info exists ::layout_hold_ports]} {
    return
  }
  dict for {clock names} $::layout_hold_ports {
    set ports [get_ports $names]
    unset_path_exceptions -hold -from $ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
  }
}

proc open_netlist {netlist top sdc {corners {slow fast}}} {
  read_corners $corners
  read_physical
  read_verilog $netlist
  link_design $top
  finish_open $sdc
}

# From the database of an earlier stage
proc open_stage {odb sdc {corners {slow fast}}} {
  read_corners $corners
  read_db $odb
  finish_open $sdc
}

# Stage output: database, and a DEF for tools that can't read it
proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# Parasitics of the routed wires, for the timer: one extraction, read for
# every corner, since the kit has one set of rules. Written to SPEF.
proc time_routed_wires {spef} {
  extract_parasitics -ext_model_file $::kit_rc_rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
