# ======================================================================
# finish.tcl
# Final cluster database, netlist and timing on extracted wires
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source [file dirname [info script]]/chains.tcl
source [file dirname [info script]]/clocks.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

open_corners_stage $corners
foreach scene $scenes {
  read_liberty -corner $scene $::env(FLOW_ENGINE_VIEW)_$scene.lib
}

backend_stage_checks {placement power_grid routed route_violations clocked timed}

set sdc $::env(FLOW_SDC)
read_constraints_on_tree $sdc
set_kit_wire_rc
aim_at_signoff

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_cluster_chains $synchronizers $out_dir/chains.rpt
check_scan           $synchronizers $out_dir/scan_check.rpt
check_input_buffers  {clk_core clk_reg scan_en test_mode} $out_dir/port_buffers.rpt

check_placed_level $out_dir
check_rows_filled  $out_dir/rows.rpt
check_constraints  $out_dir/constraints.rpt 0
report_filled_area $out_dir/area.rpt

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

# Database and DEF before any extraction, which drops the router's
# patches
save_stage
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
check_cluster_memory_clocks 30 $out_dir/memory_clocks.rpt
report_engine_latency $::env(FLOW_ENGINE_VIEW)_ss.lib $out_dir/engine_latency.rpt
report_scene_timing $out_dir func $scenes
