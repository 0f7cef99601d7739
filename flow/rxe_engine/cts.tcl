# ======================================================================
# cts.tcl
# Engine clock tree, then setup and hold repair
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

open_corners_stage $corners

backend_stage_checks {placement power_grid clocked timed}

set sdc $::env(FLOW_SDC)
read_sdc $sdc
set_kit_wire_rc

# The kit's 51 ohm/um for clock wires is that of the lower layers, and
# the tree is routed on M5 (19 ohm/um)
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Unbounded, the builder spends skew on data paths. LVT buffers keep the
# insertion delay, and the derates' share of it, short.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 30 -max_sink_slew 60 -buf_list $clock_buffers

detailed_placement
global_connect

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Port delays from the mean arrival
read_constraints_on_tree $sdc
aim_at_signoff
estimate_parasitics -placement
report_scene_timing $out_dir tree $scenes

repair_design

# Setup keeps 40 ps for the timing ECO. The aim already makes early
# edges earlier by crosstalk, so the hold margin is small. The memory
# inputs need 50 ps of hold, so the padding may pass the default cap of
# a fifth of the cell count. SI pins keep their hold checks with scan_en
# held low, so shift paths are padded too. Two calls, setup first, left
# 2 ps of setup after the hold padding.
set setup_margin 40
set hold_margin  5
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40

detailed_placement
global_connect

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

# Structure
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_chains 8 $synchronizers $out_dir/chains.rpt
check_scan   $synchronizers $out_dir/scan_check.rpt
check_input_buffers {clk_core scan_en test_mode} $out_dir/port_buffers.rpt

# Placement and constraints
check_placed_level $out_dir
check_constraints  $out_dir/constraints.rpt

# Timing and area
estimate_parasitics -placement
check_memory_clocks 30 $out_dir/memory_clocks.rpt
report_scene_timing $out_dir repaired $scenes
report_area_summary $out_dir/area.rpt

save_stage
