# ======================================================================
# taps.tcl
# Row cuts around macros, well taps and end caps
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl

open_stage

# Taps every 25 um in each row, staggered by row, keep every cell within
# the 30 um that the kit allows along both wells
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set macro_halo    2.0

tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

check_taps $tap_master $out_dir/taps.rpt

save_stage
