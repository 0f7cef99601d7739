# ======================================================================
# floorplan.tcl
# Cluster outline, engines, memories, taps, pins and grid
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_CLUSTER_HOOKS)

# A joined grid decides the exit code of the stage
cluster_stage_checks {power_grid}

read_kit_lefs
read_lef $::env(FLOW_ENGINE_LEF)
read_kit_libs SS
read_liberty $::env(FLOW_ENGINE_LIB)
read_verilog $::env(FLOW_NETLIST)
link_design $design

set flow_dir [file dirname [info script]]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Four engines stacked north to south, pins and port buffers in the west
# margin, the top's logic in the east strip. Sizes are in microns, and
# the die follows from the engine's outline.
set west_margin  4.0
set east_halo    2.0
set strip_width  38.0
set channel      10.0
set north_margin 5.0
set south_margin 5.0
set engine_count 4

set engine_master [[ord::get_db] findMaster rxe_engine]
set engine_width  [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]

set die_width  [expr {$west_margin + $engine_width + $east_halo + $strip_width}]
set die_height [expr {$south_margin + $engine_count * $engine_height \
                      + ($engine_count - 1) * $channel + $north_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [inset_core $die_width $die_height] \
  -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# Signals on M2 to M7, M8 and M9 for the supply mesh alone
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Engines and memories
# ----------------------------------------------------------------------

source $flow_dir/macros.tcl

report_macros $out_dir/macros.rpt
check_macros  $out_dir/macros.rpt

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# The engine column, with its channels and the north and south margins,
# takes no cells. Its rows are cut away here, because the tap inserter
# cuts rows at macros but not at placement blockages.
proc cut_rows_between {block low high} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $low || [$box xMin] >= $high} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($low - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + (($high - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# Rows stop 1 um short of the engines on the west and 2 um short on the
# east, the halo of the strip, and 1 um short of the strip memories.
set row_halo  1.0
set west_edge [expr {$engine_x - $row_halo}]
cut_rows_between [ord::get_db_block] \
  [ord::microns_to_dbu $west_edge] [ord::microns_to_dbu $strip_x]

# Blockages over the same column, beside and between the engines, keep
# global placement out of it as well, since that step does not look at
# rows. They stop at the engine outlines, which it already avoids.
proc block_area {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
set engine_east [expr {$engine_x + $engine_width}]
block_area $west_edge 0 $engine_x $die_height
block_area $engine_east 0 $strip_x $die_height
set gap_low 0.0
foreach y [lsort -real [dict values $engine_y]] {
  block_area $engine_x $gap_low $engine_east $y
  set gap_low [expr {$y + $engine_height}]
}
block_area $engine_x $gap_low $engine_east $die_height

# Taps every 25 um, staggered by row, keep every cell within the 30 um
# that the kit allows along both wells, also in the short west rows
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo

check_taps TAPCELL_ASAP7_75t_R $out_dir/taps.rpt

# ----------------------------------------------------------------------
# Pins and grid
# ----------------------------------------------------------------------

source $flow_dir/pins.tcl
source $flow_dir/power.tcl

check_power_grid -net VDD -floorplanning -error_file $out_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/grid_VSS.rpt
check_supply_pins $out_dir/supply_pins.rpt

puts [format "floorplan: die %.3f x %.3f um, engines at x %.3f, strip from x %.3f, %d rows" \
  $die_width $die_height $engine_x $strip_x [llength [[ord::get_db_block] getRows]]]

save_stage
