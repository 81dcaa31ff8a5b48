# ----------------------------------------------------------------------
# kit.tcl    ASAP7 views, corners and cell choices
# ----------------------------------------------------------------------

# Plain variables only, so that synthesis and layout sessions can both
# source this file.

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------

# LVT is named first: it gives the flops, clock gates, ties and taps.
set kit_flavours {L R SL}
set kit_flavour_name {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

set kit_corners {slow fast typical}
set kit_corner_code {slow SS fast FF typical TT}
set kit_corner_supply {slow 0.63 fast 0.77 typical 0.70}

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
  lappend kit_cell_lefs $kit_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set kit_macro_lefs [list $kit_lef_dir/fakeregfile_128x64.lef]
set kit_rc_script $kit_dir/setRC.tcl
set kit_rc_rules $kit_dir/rcx_patterns.rules
set kit_tracks_script $kit_dir/openRoad/make_tracks.tcl

set kit_site      asap7sc7p5t
set kit_row       0.270
set kit_site_step 0.054

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# The table memory has one typical view, which serves every corner. It is
# read last, since the first library sets the units (ps and fF).
set kit_macro_libs [list $kit_lib_dir/fakeregfile_128x64.lib]

proc kit_libs {corner} {
  set code [dict get $::kit_corner_code $corner]
  set files {}
  foreach flavour $::kit_flavours {
    set vt [dict get $::kit_flavour_name $flavour]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return [concat $files $::kit_macro_libs]
}

# ----------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------

# Barred from synthesis and repair:
#   x1p and xp sizes            crowd pins (kit advice)
#   DFFHQx4                     has no scan twin
#   negative-edge flops         the design has none
#   set/reset flops, not LVT    only the reset synchronizer has a clear
#   latches                     none are written
#   scan flops                  the layout swaps them in
#   clock gates                 only the instantiated ones are used
#   RVT and SLVT registers      flops and gates come from LVT
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHL* DLL*
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
  SDFH* SDFL*
  ICG*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

set kit_tie_low   {TIELOx1_ASAP7_75t_L L}
set kit_tie_high  {TIEHIx1_ASAP7_75t_L H}
set kit_tap       TAPCELL_ASAP7_75t_R
set kit_fillers   {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Scan twins of the registers that synthesis may write
set kit_scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
