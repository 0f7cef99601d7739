# ======================================================================
# kit.tcl
# Kit views, stage input and output for every stage
# ======================================================================

set platform_dir $::env(FLOW_PLATFORM_DIR)
set design       $::env(FLOW_DESIGN)
set out_dir      $::env(FLOW_OUT_DIR)

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

proc read_kit_lefs {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
}

# Corner is SS, TT or FF. Only LVT and RVT are read, so repair cannot
# reach for SLVT before the timing ECO.
proc read_kit_libs {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # Memories have a typical view only
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc set_kit_wire_rc {} {
  source $::platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Core of a die of the given size in microns, inset by 10 sites and 2
# rows so that pins and the outer rails keep clear of each other
proc inset_core {die_width die_height} {
  set site_width 0.054
  set row_height 0.27
  set left   [expr {10 * $site_width}]
  set bottom [expr {2 * $row_height}]
  set rows   [expr {int(($die_height - 2 * $bottom) / $row_height)}]
  set top    [expr {$bottom + $rows * $row_height}]
  return [list $left $bottom [expr {$die_width - $left}] $top]
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc open_stage {} {
  read_db $::env(FLOW_IN_DB)
  read_kit_libs SS
}

proc save_stage {} {
  write_db  $::out_dir/$::design.odb
  write_def $::out_dir/$::design.def
}
