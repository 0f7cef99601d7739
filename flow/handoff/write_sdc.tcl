# ======================================================================
# write_sdc.tcl
# One mode's constraints as the routed level reads them
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl

read_db $::env(FLOW_IN_DB)
read_kit_libs SS

if {$::env(FLOW_SLVT)} {
  set lib_dir $platform_dir/lib/NLDM
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
}
foreach view $::env(FLOW_BLOCK_VIEWS) {
  read_liberty ${view}_ss.lib
}

# The budgets count from the mean clock arrival of the built tree, which
# the written file states as a reference register.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_sdc $out_dir/${design}_$::env(SIGNOFF_MODE).sdc
