# ======================================================================
# rxe_engine.tcl
# One timing ECO round on the routed engine
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)
source $::env(FLOW_ECO_DIR)/common.tcl

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

open_corners_stage $corners
read_slvt_corners $corners

backend_stage_checks {placement power_grid routed route_violations clocked timed}

# The SDC takes the period from PERIOD_PS
set sdc $::env(FLOW_SDC)
read_constraints_on_tree $sdc
set_kit_wire_rc
aim_at_signoff

# ----------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------

# Every round counts its changes from the frozen database. The first
# round reads that database, and later rounds read its cell list.
set block [ord::get_db_block]
set cells_before [cell_states]
write_cell_states $cells_before $out_dir/cells_before.tsv
if {$::env(FLOW_ECO_START_CELLS) eq ""} {
  set start_cells $cells_before
} else {
  set start_cells [read_cell_states $::env(FLOW_ECO_START_CELLS)]
}

set change_pct   $::env(FLOW_ECO_CHANGE_PCT)
set start_count  [dict size $start_cells]
set budget       [expr {int(floor($change_pct * $start_count / 100.0))}]
set spent_before [total_changes [count_changes $start_cells $cells_before]]
puts [format "eco: %d instances in the frozen level (cells and macros, taps and fill aside), budget %s%% = %d changes, %d spent before this round" \
  $start_count $change_pct $budget $spent_before]

# ----------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scene_timing $out_dir before $scenes

set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
set hold_margin  $::env(FLOW_ECO_HOLD_MARGIN)
set setup_worst  [worst_slack -max]
set hold_worst   [worst_slack -min]
set repair_setup [expr {$setup_worst < $setup_margin}]
set repair_hold  [expr {$hold_worst < $hold_margin}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set rerouted 0
if {!$repair_setup && !$repair_hold} {
  puts [format "eco: nothing to repair, worst setup %.1f ps against a margin of %s ps, worst hold %.1f ps against %s ps; the database is written unchanged" \
    $setup_worst $setup_margin $hold_worst $hold_margin]
} else {
  puts [format "eco: repair of%s%s, worst setup %.1f ps against a margin of %s ps, worst hold %.1f ps against %s ps" \
    [expr {$repair_setup ? " setup" : ""}] [expr {$repair_hold ? " hold" : ""}] \
    $setup_worst $setup_margin $hold_worst $hold_margin]
  set pins_before [net_pins]

  remove_fillers
  set_routing_layers -signal M2-M6 -clock M4-M6
  global_route -start_incremental

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

  # Sizes, threshold swaps and buffers only. Pin swaps, clones and new
  # logic would leave the frozen logic, the clock tree stays as it is,
  # and a placement of the whole die again would move every cell.
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin \
      -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_last_gasp -skip_placing_again
  }

  # Hold buffers may take what is left of the budget
  if {$repair_hold} {
    set spent [total_changes [count_changes $start_cells [cell_states]]]
    set hold_pct [expr {max(0.0, 100.0 * ($budget - $spent) / $start_count)}]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_pct -skip_placing_again
  }

  # Unchanged cells stay where they are, so that only new and resized
  # cells are legalized
  set cells_repaired [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for the legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fill as in the routing stage, and SLVT fill beside SLVT cells
  set fillers {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect

  # New wires for every net whose pins changed or moved
  set pins_after [net_pins]
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"

  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M6 \
    -output_drc           $out_dir/route_drc.rpt \
    -verbose              1
  check_route_markers $out_dir/route_drc.rpt
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Structure
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
check_chains 8 $synchronizers $out_dir/chains.rpt
check_scan   $synchronizers $out_dir/scan_check.rpt
check_input_buffers {clk_core scan_en test_mode} $out_dir/port_buffers.rpt

# Placement and constraints
check_placed_level $out_dir
check_rows_filled  $out_dir/rows.rpt
check_constraints  $out_dir/constraints.rpt
report_filled_area $out_dir/area.rpt

# Changes since the frozen database and the SLVT share
set cells_after [cell_states]
set changes     [count_changes $start_cells $cells_after]
set spent       [total_changes $changes]
lassign [slvt_share $cells_after] slvt logic_cells slvt_pct
set slvt_limit  $::env(FLOW_ECO_SLVT_PCT)

set channel [open $out_dir/changes.rpt w]
puts $channel [format "instances_start %d" $start_count]
puts $channel [format "budget_pct      %s" $change_pct]
puts $channel [format "budget          %d" $budget]
foreach kind {added removed resized moved} {
  puts $channel [format "cells_%-9s %d" $kind [dict get $changes $kind]]
}
puts $channel [format "changes         %d" $spent]
puts $channel [format "changes_pct     %.2f" [expr {100.0 * $spent / $start_count}]]
puts $channel [format "nets_rerouted   %d" $rerouted]
puts $channel [format "slvt_cells      %d" $slvt]
puts $channel [format "logic_cells     %d" $logic_cells]
puts $channel [format "slvt_pct        %.2f" $slvt_pct]
puts $channel [format "repaired        %s" [expr {$repair_setup || $repair_hold ? "yes" : "no"}]]
close $channel
puts [format "eco: since the frozen database %d added, %d removed, %d resized, %d moved, %d of %d changes (%.2f%% of %d instances), SLVT %d of %d cells (%.2f%%)" \
  [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved] \
  $spent $budget [expr {100.0 * $spent / $start_count}] $start_count $slvt $logic_cells $slvt_pct]

set faults {}
if {$spent > $budget} {
  lappend faults "$spent changes since the frozen database, over the budget of $budget ($change_pct% of $start_count)"
}
if {$slvt_pct > $slvt_limit} {
  lappend faults [format "SLVT share %.2f%% over %s%%" $slvt_pct $slvt_limit]
}
fail_on_faults "eco budget ($out_dir/changes.rpt)" $faults

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

save_stage
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
check_memory_clocks 30 $out_dir/memory_clocks.rpt
report_scene_timing $out_dir after $scenes
