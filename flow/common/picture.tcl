# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a stage, from its DEF
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  PICTURE_DEF  PICTURE_PNG
# and if given:
#   PICTURE_LEFS        LEFs of hardened blocks in the DEF
#   PICTURE_RESOLUTION  um a pixel

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
set lefs [concat $kit_cell_lefs $kit_macro_lefs]
if {[info exists ::env(PICTURE_LEFS)]} {
  lappend lefs {*}$::env(PICTURE_LEFS)
}
foreach file $lefs {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# 0.05 um a pixel shows single cells and every pin
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
