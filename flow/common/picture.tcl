# ======================================================================
# picture.tcl
# Image of a placed level from its DEF
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl

read_kit_lefs
foreach lef [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and macro outlines only, since the supply straps, taps and the
# obstructions of a block's abstract would hide the logic. The longer
# side of the die gets about 2,400 pixels.
set die   [[ord::get_db_block] getDieArea]
set pixel [expr {max([ord::dbu_to_microns [$die dx]], [ord::dbu_to_microns [$die dy]]) / 2400.0}]

save_image -resolution $pixel \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_IMAGE)
