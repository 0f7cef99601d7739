# ======================================================================
# route.tcl
# Cluster global route, repair, fill and detailed route
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source [file dirname [info script]]/chains.tcl
source [file dirname [info script]]/clocks.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

open_corners_stage $corners
foreach scene $scenes {
  read_liberty -corner $scene $::env(FLOW_ENGINE_VIEW)_$scene.lib
}

backend_stage_checks {placement power_grid routed route_violations clocked timed}

set sdc $::env(FLOW_SDC)
read_constraints_on_tree $sdc
set_kit_wire_rc
aim_at_signoff

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# M8 and M9 carry the supply mesh alone
set_routing_layers -signal M2-M7 -clock M4-M7

# Overflow left at the end stops the stage
global_route -verbose -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
report_scene_timing $out_dir global $scenes

# ----------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------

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

# The kit's LEF has no antenna rules, so nothing is checked or repaired

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Strip and west margin, before the detailed route so that the router
# sees them. The blockages that kept cells off the memories' pin edges
# come off first, so that those rows are filled too.
set keep_out_edges {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ne "rxe_engine"} {
    lappend keep_out_edges [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 2.0]}]
  }
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[[$blockage getBBox] xMin] in $keep_out_edges} {
    odb::dbBlockage_destroy $blockage
  }
}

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

set route_options [list \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $out_dir/route_drc.rpt \
  -verbose              1]

detailed_route {*}$route_options

# The register file pins can leave a marker or two that the router's own
# rounds keep moving about. The nets in the markers, and those of the
# macro pins within 1 um of them, lose their wires and are routed again,
# for up to three rounds.
proc marked_nets {report reach} {
  set block [ord::get_db_block]
  set channel [open $report r]
  set names {}
  set boxes {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [ord::microns_to_dbu [expr {$x0 - $reach}]] [ord::microns_to_dbu [expr {$y0 - $reach}]] \
        [ord::microns_to_dbu [expr {$x1 + $reach}]] [ord::microns_to_dbu [expr {$y1 + $reach}]]]
    }
  }
  close $channel
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
          lappend names [$net getName]
        }
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "route: marked net $name is not a signal net"
    }
    lappend nets $net
  }
  return $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set nets [marked_nets $out_dir/route_drc.rpt 1.0]
  if {[llength $nets] == 0} {
    break
  }
  file copy -force $out_dir/route_drc.rpt $out_dir/route_drc_round$round.rpt
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: round $round, [llength $nets] nets routed again ([join [lmap net $nets {$net getName}] {, }])"
  detailed_route {*}$route_options
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Structure
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_cluster_chains $synchronizers $out_dir/chains.rpt
check_scan           $synchronizers $out_dir/scan_check.rpt
check_input_buffers  {clk_core clk_reg scan_en test_mode} $out_dir/port_buffers.rpt

# Placement, markers and area
check_placed_level $out_dir
check_route_markers $out_dir/route_drc.rpt
report_filled_area $out_dir/area.rpt

save_stage
