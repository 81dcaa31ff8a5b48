# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a stage, from its DEF
# ----------------------------------------------------------------------

# Taken from the environment (set by make):
#   FLOW_DIR  PICTURE_DEF  PICTURE_PNG

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# 0.05 um a pixel shows single cells and every pin
save_image -resolution 0.05 $::env(PICTURE_PNG)
