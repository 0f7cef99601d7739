# ======================================================================
# picture.tcl
# Image of the placed cluster from its DEF
# ======================================================================

set lef_dir $::env(FLOW_PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $::env(FLOW_ENGINE_LEF)
read_def $::env(FLOW_DEF)

# Cells and macro outlines only: the supply mesh and taps hide the strip
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_IMAGE)
