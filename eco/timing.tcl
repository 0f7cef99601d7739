# ======================================================================
# timing.tcl
# Timing of an ECO round in one mode
# ======================================================================

# As the flow's routed timing, with the SLVT views that the ECO may use.
# The SDC takes the mode from SIGNOFF_MODE.

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)
source $::env(FLOW_ECO_DIR)/common.tcl

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

open_corners_stage $corners
read_slvt_corners $corners

backend_stage_checks {routed clocked timed}

read_constraints_on_tree $::env(FLOW_SDC)
set_kit_wire_rc
aim_at_signoff

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scene_timing $out_dir $::env(SIGNOFF_MODE) $scenes
