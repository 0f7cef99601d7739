# ======================================================================
# place.tcl
# Timing-driven global and detailed placement at SS
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_HOOKS)

open_stage

# Legal placement, a joined grid, every register clocked and every
# endpoint timed decide the exit code of the stage
stage_checks {placement power_grid clocked timed}

# ----------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------

# Clocks stay ideal until the tree is built
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.75

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring

# Buffers from repair need their supplies
global_connect

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

check_placed_level $out_dir
check_constraints  $out_dir/constraints.rpt

report_placed_timing $out_dir
report_area_summary  $out_dir/area.rpt
report_trial_route   $out_dir/congestion.rpt

save_stage

# ----------------------------------------------------------------------
# Sign-off estimate
# ----------------------------------------------------------------------

# After the save, so that the saved database keeps plain timing. The
# estimate adds crosstalk and input stacking to the derates, which the
# plain report above leaves out.
aim_at_signoff
report_placed_timing $out_dir aim
