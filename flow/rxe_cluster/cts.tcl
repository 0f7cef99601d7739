# ======================================================================
# cts.tcl
# Cluster clock trees, then setup and hold repair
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

backend_stage_checks {placement power_grid clocked timed}

set sdc $::env(FLOW_SDC)
read_sdc $sdc
set_kit_wire_rc

# The kit's 51 ohm/um for clock wires is that of the lower layers, and
# the tree is routed on M5 (19 ohm/um)
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The builder would put the memories on the engines' macro tree, well
# ahead of the registers. They are taken off the root for the build and
# hung on the register tree after it. The engines stay on, so that the
# builder balances them with the latency of their views.
set detached [detach_memory_clocks]

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 30 -max_sink_slew 60 -buf_list $clock_buffers

# Port delays from the mean arrival
read_constraints_on_tree $sdc
aim_at_signoff

# Memories back on the tree, timed
attach_memory_clocks $detached BUFx12f_ASAP7_75t_L

# Engine clock pins delayed toward the top's registers. The aim of 0 ps
# on the tree's estimate leaves the routed engines about 20 ps ahead of
# the top's mean (the estimate read 20 to 24 ps later than routing in
# layout C11), which halves the gap at the port registers and keeps the
# setup margin of the engine-to-top paths, the top's tightest.
set engine_clock_chains {
  {BUFx2_ASAP7_75t_L} {BUFx3_ASAP7_75t_L} {BUFx4_ASAP7_75t_L} {BUFx6f_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} {BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
aim_engine_clocks $::env(FLOW_ENGINE_VIEW)_ss.lib 0.0 $engine_clock_chains $out_dir/engine_clocks.rpt

detailed_placement
global_connect

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_engine_latency $::env(FLOW_ENGINE_VIEW)_ss.lib $out_dir/engine_latency.rpt
report_scene_timing $out_dir tree $scenes

repair_design

# Margins as for the engine: 40 ps of setup for the timing ECO, and a
# small hold margin because the aim already makes early edges earlier
set setup_margin 40
set hold_margin  5
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40

detailed_placement
global_connect

# Repair and legal places move the memories' clocks, so their feeds are
# picked again. Hold at the memory pins is repaired on the global routes.
tune_memory_clocks

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

# Structure
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_cluster_chains $synchronizers $out_dir/chains.rpt
check_scan           $synchronizers $out_dir/scan_check.rpt
check_input_buffers  {clk_core clk_reg scan_en test_mode} $out_dir/port_buffers.rpt

# Placement and constraints
check_placed_level $out_dir
check_constraints  $out_dir/constraints.rpt 0

# Timing and area
estimate_parasitics -placement
check_cluster_memory_clocks 30 $out_dir/memory_clocks.rpt
report_engine_latency $::env(FLOW_ENGINE_VIEW)_ss.lib $out_dir/engine_latency.rpt
report_scene_timing $out_dir repaired $scenes
report_area_summary $out_dir/area.rpt

save_stage
