# ======================================================================
# floorplan.tcl
# Engine outline, rows and routing tracks
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl

read_kit_lefs
read_kit_libs SS
read_verilog $::env(FLOW_NETLIST)
link_design $design

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Die from the first outline. The core is inset by 10 sites and 2 rows so
# that pins and the outer rails keep clear of each other.
set die_width   236.0
set die_height  104.0
set site_width  0.054
set row_height  0.27
set core_left   [expr {10 * $site_width}]
set core_bottom [expr {2 * $row_height}]
set core_rows   [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_right  [expr {$die_width - $core_left}]
set core_top    [expr {$core_bottom + $core_rows * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      asap7sc7p5t

# ----------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl

# Signals on M2 to M6 (M1 carries rails and pin access only), nothing above
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f um, %d rows" \
  $die_width $die_height \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  [llength [$block getRows]]]

save_stage
