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

global_placement -timing_driven -routability_driven -density 0.65

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring

# Buffers from repair need their supplies
global_connect

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

check_placement -verbose -report_file_name $out_dir/placement.rpt
check_power_grid -net VDD -error_file $out_dir/grid_VDD.rpt
check_power_grid -net VSS -error_file $out_dir/grid_VSS.rpt
check_supply_pins $out_dir/supply_pins.rpt
report_macros $out_dir/macros.rpt
check_macros  $out_dir/macros.rpt
check_constraints $out_dir/constraints.rpt

estimate_parasitics -placement
report_timing_summary $out_dir
report_path_causes $out_dir/failing_paths.tsv
report_area_summary $out_dir/area.rpt

# Trial route of a copy, for the record only
set routable [trial_route $out_dir/congestion.rpt]
puts "routability: [expr {$routable ? "routes" : "does not route"}] by the trial route"

save_stage

# ----------------------------------------------------------------------
# Sign-off estimate
# ----------------------------------------------------------------------

# After the save, so that the saved database keeps plain timing. The
# estimate adds crosstalk and input stacking to the derates, which the
# plain report above leaves out.
aim_at_signoff
estimate_parasitics -placement
report_timing_summary $out_dir aim
report_path_causes $out_dir/aim_failing_paths.tsv
