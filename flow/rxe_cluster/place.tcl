# ======================================================================
# place.tcl
# Timing-driven placement of the cluster top at SS
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_CLUSTER_HOOKS)

# Legal placement, a joined grid, every register clocked and every
# endpoint timed decide the exit code of the stage. Setup is reported
# but does not stop it.
cluster_stage_checks {placement power_grid clocked timed}

open_stage
read_liberty $::env(FLOW_ENGINE_LIB)

# ----------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------

# Clocks stay ideal until the tree is built
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------
# Geometry from the floorplan
# ----------------------------------------------------------------------

set engine_west inf
set engine_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxe_engine"} {
    set box [$inst getBBox]
    set engine_west [expr {min($engine_west, [microns [$box xMin]])}]
    set engine_east [expr {max($engine_east, [microns [$box xMax]])}]
  }
}
set core [$block getCoreArea]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

# The floorplan leaves rows up to 1 um from the engines on the west and
# from 2 um on the east.
set west_edge [expr {$engine_west - 1.0}]
set strip_x   [expr {$engine_east + 2.0}]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

buffer_ports -inputs -outputs

set west_buffers {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[[[lindex $pins 0] getBBox] xMax] > [dbu $west_edge]} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    lappend west_buffers [$iterm getInst]
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density 0.6

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring

# Buffers from repair need their supplies
global_connect

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

# The floorplan blocks the engine column, so every cell is in the strip
# or in the west margin. The west port buffers must be in the margin.
set astray {}
foreach inst $west_buffers {
  if {[[$inst getBBox] xMax] > [dbu $west_edge]} {
    lappend astray [$inst getName]
  }
}
set channel [open $out_dir/west_buffers.rpt w]
puts $channel "west port buffers [llength $west_buffers], outside the margin [llength $astray]"
foreach name $astray {
  puts $channel $name
}
close $channel
fail_on_faults "west port buffers ($out_dir/west_buffers.rpt)" $astray

check_placed_level $out_dir

# The reset pins have no input delay by intent, since set_max_delay bounds
# them. Missing port delays are therefore not listed, because the router
# stops at such a list.
check_constraints $out_dir/constraints.rpt 0

report_placed_timing $out_dir
report_area_summary  $out_dir/area.rpt

# Setup by clock, so that the core clock's slack stands apart from the
# port and reset bounds, which the whole-design figures include
set channel [open $out_dir/clocks.rpt w]
puts $channel [format "%-12s %16s %12s %8s" group worst_slack_ps tns_ps failing]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set ends [find_timing_paths -path_delay max -path_group $clock \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst 1.0
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $channel [format "%-12s %16.1f %12.1f %8d" $clock [sta::time_sta_ui $worst] \
    [sta::time_sta_ui $total] $failing]
}
puts $channel [format "%-12s %16.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
close $channel
report_checks -path_delay max -path_group clk_core -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/clk_core_paths.rpt

# Strip utilization: cells east of the halo over the strip's rows
set strip_cells 0
set strip_cell_area 0.0
set west_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [dbu $strip_x]} {
    incr strip_cells
    set strip_cell_area [expr {$strip_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[$box xMax] <= [dbu $west_edge]} {
    incr west_cells
  }
}
set strip_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [dbu $strip_x]} {
    set strip_row_area [expr {$strip_row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}
set channel [open $out_dir/strip.rpt w]
puts $channel [format "strip_cells %d" $strip_cells]
puts $channel [format "strip_cell_area_um2 %.1f" $strip_cell_area]
puts $channel [format "strip_row_area_um2 %.1f" $strip_row_area]
puts $channel [format "strip_utilization_pct %.1f" [expr {100.0 * $strip_cell_area / $strip_row_area}]]
puts $channel [format "west_cells %d" $west_cells]
close $channel

report_trial_route $out_dir/congestion.rpt

save_stage

# ----------------------------------------------------------------------
# Sign-off estimate
# ----------------------------------------------------------------------

# After the save, so that the saved database keeps plain timing. The
# estimate adds crosstalk and input stacking to the derates.
aim_at_signoff
report_placed_timing $out_dir aim
