# ======================================================================
# picture.tcl
# Image of a placed or routed layout from its DEF
# ======================================================================

set lef_dir $::env(FLOW_PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(FLOW_DEF)

# The view is drawn inside the offscreen window, which closes after it
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $::env(FLOW_IMAGE)
}

gui::show "draw_layout" false
