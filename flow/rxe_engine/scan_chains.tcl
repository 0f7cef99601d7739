# ======================================================================
# scan_chains.tcl
# Engine scan chains stitched on the placement
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_HOOKS)

open_stage

stage_checks {placement power_grid clocked timed}

read_sdc $::env(FLOW_SDC)
set_kit_wire_rc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set chain_count   8
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]

stitch_chains $chain_count $synchronizers $out_dir/chains_stitched.rpt

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The clock gets its tree, and scan_en and test_mode are held by case
# analysis in every mode
buffer_logic_inputs BUFx2_ASAP7_75t_R {clk_core scan_en test_mode}

# ----------------------------------------------------------------------
# Buffers and legal places
# ----------------------------------------------------------------------

# scan_en is held by case analysis, so its net is buffered only on
# request. It reaches every SE pin and the clock gates' test enables.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
global_connect

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

check_chains $chain_count $synchronizers $out_dir/chains.rpt
check_scan   $synchronizers $out_dir/scan_check.rpt
check_input_buffers {clk_core scan_en test_mode} $out_dir/port_buffers.rpt

check_placed_level $out_dir
check_constraints  $out_dir/constraints.rpt

report_placed_timing $out_dir
report_area_summary  $out_dir/area.rpt

save_stage
