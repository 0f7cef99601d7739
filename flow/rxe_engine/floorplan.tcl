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

# Outline from scripts/engine_outline.py, for 54% utilization at
# placement and a cluster 1.6 times as tall as it is wide
set die_width  259.200
set die_height 110.970

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [inset_core $die_width $die_height] \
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
