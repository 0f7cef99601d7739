# ======================================================================
# scan_chains.tcl
# Cluster scan chains stitched on the placement
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source [file dirname [info script]]/chains.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)

open_stage
read_liberty $::env(FLOW_ENGINE_LIB)

backend_stage_checks {placement power_grid clocked timed}

read_sdc $::env(FLOW_SDC)
set_kit_wire_rc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]

stitch_cluster_chains $synchronizers $out_dir/chains_stitched.rpt

# ----------------------------------------------------------------------
# Memory pin edges
# ----------------------------------------------------------------------

# The register file pins stand on every third M4 track of the west edge.
# With cells up to 1 um from that edge, as the floorplan leaves them, the
# detailed route left over a thousand markers at the pins, so cells are
# kept 2 um away, as in the engine. The blockage of each row stops at the
# row's end cap, which is fixed.
set pin_clearance [ord::microns_to_dbu 2.0]
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed [$inst getBBox]
  }
}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq "rxe_engine"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $pin_clearance}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] || [$row_box xMax] <= $left} {
      continue
    }
    set right [expr {min([$row_box xMax], [$box xMin])}]
    foreach cell $fixed {
      if {[$cell yMin] == [$row_box yMin] && [$cell xMax] > $left && [$cell xMin] < $right} {
        set right [expr {min($right, [$cell xMin])}]
      }
    }
    if {$right > $left} {
      odb::dbBlockage_create $block $left [$row_box yMin] $right [$row_box yMax]
    }
  }
}

# ----------------------------------------------------------------------
# Buffers and legal places
# ----------------------------------------------------------------------

# scan_en is held by case analysis, so its net is buffered only on
# request. It reaches every SE pin, the clock gates' test enables and
# the four engines.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
global_connect

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

set clock_ports {clk_core clk_reg scan_en test_mode}

check_cluster_chains $synchronizers $out_dir/chains.rpt
check_scan           $synchronizers $out_dir/scan_check.rpt
check_input_buffers  $clock_ports $out_dir/port_buffers.rpt

check_placed_level $out_dir
check_constraints  $out_dir/constraints.rpt 0

report_placed_timing $out_dir
report_area_summary  $out_dir/area.rpt

save_stage
