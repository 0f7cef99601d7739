# ======================================================================
# route.tcl
# Engine global route, repair, fill and detailed route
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

backend_stage_checks {placement power_grid routed route_violations clocked timed}

set sdc $::env(FLOW_SDC)
read_constraints_on_tree $sdc
set_kit_wire_rc
aim_at_signoff

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Nothing above M6, whose straps are the engine's supply pins
set_routing_layers -signal M2-M6 -clock M4-M6

# Overflow left at the end stops the stage
global_route -verbose -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
report_scene_timing $out_dir global $scenes

# ----------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------

# Margins as after the tree
set setup_margin 40
set hold_margin  5

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental

global_connect
estimate_parasitics -global_routing
report_scene_timing $out_dir repaired $scenes

# Antennas

# The kit's LEF has no antenna rules, so nothing is checked or repaired.
# check_antennas would only say so, and stop the stage as a guess.

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Before the detailed route, so that the router sees them. A gap takes
# the threshold voltage of its neighbours, so both kinds are named.
set fillers {}
foreach vt {L R} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M6 \
  -output_drc           $out_dir/route_drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Structure
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_chains 8 $synchronizers $out_dir/chains.rpt
check_scan   $synchronizers $out_dir/scan_check.rpt
check_input_buffers {clk_core scan_en test_mode} $out_dir/port_buffers.rpt

# Placement, markers and area
check_placed_level $out_dir
check_route_markers $out_dir/route_drc.rpt
report_filled_area $out_dir/area.rpt

save_stage
