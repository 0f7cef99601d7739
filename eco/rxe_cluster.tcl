# ======================================================================
# rxe_cluster.tcl
# One timing ECO round on the routed cluster
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source $::env(FLOW_CLUSTER_DIR)/chains.tcl
source $::env(FLOW_CLUSTER_DIR)/clocks.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)
source $::env(FLOW_ECO_DIR)/common.tcl

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

# The engines are timed by the views of the engine after its own ECO
open_corners_stage $corners
read_slvt_corners $corners
foreach scene $scenes {
  read_liberty -corner $scene $::env(FLOW_ENGINE_VIEW)_$scene.lib
}

backend_stage_checks {placement power_grid routed route_violations clocked timed}

# The SDC takes the period from PERIOD_PS
set sdc $::env(FLOW_SDC)
read_constraints_on_tree $sdc
set_kit_wire_rc
aim_at_signoff

# A session for the shift mode, whose clock has another period, only
# times the round's database
if {[info exists ::env(SIGNOFF_MODE)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_scene_timing $out_dir $::env(SIGNOFF_MODE) $scenes
  exit
}

# ----------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------

# Every round counts its changes from the frozen database. The first
# round reads that database, and later rounds read its cell list.
set cells_before [cell_states]
write_cell_states $cells_before $out_dir/cells_before.tsv
if {$::env(FLOW_ECO_START_CELLS) eq ""} {
  set start_cells $cells_before
} else {
  set start_cells [read_cell_states $::env(FLOW_ECO_START_CELLS)]
}

set change_pct   $::env(FLOW_ECO_CHANGE_PCT)
set budget       [change_budget $start_cells $change_pct]
set spent_before [total_changes [count_changes $start_cells $cells_before]]
puts [format "eco: %d instances in the frozen level (cells and macros, taps and fill aside), budget %s%% = %d changes, %d spent before this round" \
  [dict size $start_cells] $change_pct $budget $spent_before]

# ----------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scene_timing $out_dir before $scenes

set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
set hold_margin  $::env(FLOW_ECO_HOLD_MARGIN)
set setup_worst  [worst_slack -max]
set hold_worst   [worst_slack -min]
set repair_setup [expr {$setup_worst < $setup_margin}]
set repair_hold  [expr {$hold_worst < $hold_margin}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set rerouted 0
if {!$repair_setup && !$repair_hold} {
  puts [format "eco: nothing to repair, worst setup %.1f ps against a margin of %s ps, worst hold %.1f ps against %s ps; the database is written unchanged" \
    $setup_worst $setup_margin $hold_worst $hold_margin]
} else {
  puts [format "eco: repair of%s%s, worst setup %.1f ps against a margin of %s ps, worst hold %.1f ps against %s ps" \
    [expr {$repair_setup ? " setup" : ""}] [expr {$repair_hold ? " hold" : ""}] \
    $setup_worst $setup_margin $hold_worst $hold_margin]
  set pins_before [net_pins]

  # M8 and M9 carry the supply mesh alone, as in the routing stage
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

  # Sizes, threshold swaps and buffers only, as in the engine's round.
  # The engines and memories are fixed, and the clock trees stay.
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin \
      -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_last_gasp -skip_placing_again
  }

  # Hold buffers may take what is left of the budget
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [hold_buffer_pct $start_cells $budget] \
      -skip_placing_again
  }

  set locked [lock_unchanged_cells $cells_before]
  detailed_placement
  unlock_cells $locked

  filler_placement [eco_fillers]
  global_connect

  set rerouted [destroy_changed_wires $pins_before]
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $out_dir/route_drc.rpt \
    -verbose              1
  check_route_markers $out_dir/route_drc.rpt
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Structure
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_cluster_chains $synchronizers $out_dir/chains.rpt
check_scan           $synchronizers $out_dir/scan_check.rpt
check_input_buffers  {clk_core clk_reg scan_en test_mode} $out_dir/port_buffers.rpt

# Placement and constraints
check_placed_level $out_dir
check_rows_filled  $out_dir/rows.rpt
check_constraints  $out_dir/constraints.rpt 0
report_filled_area $out_dir/area.rpt

# Changes since the frozen database and the SLVT share
report_changes $out_dir/changes.rpt $start_cells $budget $change_pct $::env(FLOW_ECO_SLVT_PCT) \
  $rerouted [expr {$repair_setup || $repair_hold}]

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

save_stage
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
check_cluster_memory_clocks 30 $out_dir/memory_clocks.rpt
report_engine_latency $::env(FLOW_ENGINE_VIEW)_ss.lib $out_dir/engine_latency.rpt
report_scene_timing $out_dir after $scenes
