# ======================================================================
# common.tcl
# SLVT views, cell inventory and round steps of the timing ECO
# ======================================================================

# The flow loads LVT and RVT only. The ECO adds the SLVT cells at every
# scene that open_corners_stage defined. The LEF is read once: a database
# saved by an earlier round already holds it.
proc read_slvt_corners {corners} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }

  set lib_dir $::platform_dir/lib/NLDM
  foreach corner $corners {
    set scene [string tolower $corner]
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_SLVT_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_SLVT_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
  }
}

# Logic cells and macros by name, each with its master, location and
# orientation. Taps, fill and decaps are left out, as in the frozen
# figures of sign-off.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc write_cell_states {states file} {
  set channel [open $file w]
  dict for {name state} $states {
    puts $channel [join [list $name {*}$state] "\t"]
  }
  close $channel
}

proc read_cell_states {file} {
  set states [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "cell states: cannot read '$line' in $file"
    }
    dict set states [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {[dict size $states] == 0} {
    error "cell states: $file holds no cell"
  }
  return $states
}

# Cells added, removed, resized and moved from START to NOW. A cell that
# is both resized and moved counts in both, as sign-off counts it.
proc count_changes {start now} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      dict incr counts added
      continue
    }
    set was [dict get $start $name]
    if {[lindex $was 0] ne [lindex $state 0]} {
      dict incr counts resized
    }
    if {[lrange $was 1 end] ne [lrange $state 1 end]} {
      dict incr counts moved
    }
  }
  dict for {name state} $start {
    if {![dict exists $now $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

proc total_changes {counts} {
  return [expr {[dict get $counts added] + [dict get $counts removed] +
                [dict get $counts resized] + [dict get $counts moved]}]
}

# Share of SLVT among the logic cells, in percent
proc slvt_share {states} {
  set slvt 0
  set cells 0
  dict for {name state} $states {
    set master [lindex $state 0]
    if {![string match *_ASAP7_75t_* $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

# Pins of every signal net, each with the master, location and
# orientation of its cell. A net whose entry differs between two calls
# needs new wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# ----------------------------------------------------------------------
# Round steps
# ----------------------------------------------------------------------

# Changes allowed over all rounds, CHANGE_PCT of the frozen instances
proc change_budget {start_cells change_pct} {
  return [expr {int(floor($change_pct * [dict size $start_cells] / 100.0))}]
}

# Changes left in the budget as a cap on hold buffers, in percent. The
# cap counts every instance in the block, taps included, so the changes
# left are taken over that count.
proc hold_buffer_pct {start_cells budget} {
  set spent [total_changes [count_changes $start_cells [cell_states]]]
  set instances [llength [[ord::get_db_block] getInsts]]
  return [expr {max(0.0, 100.0 * ($budget - $spent) / $instances)}]
}

# Cells that are placed and match BEFORE are LOCKED, so that only new and
# resized cells are legalized. Returns them for unlock_cells.
proc lock_unchanged_cells {before} {
  set now [cell_states]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [dict get $now $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for the legalization"
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fill as in the routing stage, and SLVT fill beside SLVT cells
proc eco_fillers {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$vt
    }
  }
  return $fillers
}

# Wires of every net whose pins differ from PINS_BEFORE are destroyed, and
# the count of such nets returned
proc destroy_changed_wires {pins_before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "eco: $count nets to route again"
  return $count
}

# Changes since the frozen database and the SLVT share into FILE, and a
# stop when the budget or the SLVT limit is exceeded
proc report_changes {file start_cells budget change_pct slvt_limit rerouted repaired} {
  set start_count [dict size $start_cells]
  set cells_now   [cell_states]
  set changes     [count_changes $start_cells $cells_now]
  set spent       [total_changes $changes]
  set spent_pct   [expr {100.0 * $spent / $start_count}]
  lassign [slvt_share $cells_now] slvt logic_cells slvt_pct

  set channel [open $file w]
  puts $channel [format "instances_start %d" $start_count]
  puts $channel [format "budget_pct      %s" $change_pct]
  puts $channel [format "budget          %d" $budget]
  foreach kind {added removed resized moved} {
    puts $channel [format "cells_%-9s %d" $kind [dict get $changes $kind]]
  }
  puts $channel [format "changes         %d" $spent]
  puts $channel [format "changes_pct     %.2f" $spent_pct]
  puts $channel [format "nets_rerouted   %d" $rerouted]
  puts $channel [format "slvt_cells      %d" $slvt]
  puts $channel [format "logic_cells     %d" $logic_cells]
  puts $channel [format "slvt_pct        %.2f" $slvt_pct]
  puts $channel [format "repaired        %s" [expr {$repaired ? "yes" : "no"}]]
  close $channel
  puts [format "eco: since the frozen database %d added, %d removed, %d resized, %d moved, %d of %d changes (%.2f%% of %d instances), SLVT %d of %d cells (%.2f%%)" \
    [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved] \
    $spent $budget $spent_pct $start_count $slvt $logic_cells $slvt_pct]

  set faults {}
  if {$spent > $budget} {
    lappend faults "$spent changes since the frozen database, over the budget of $budget ($change_pct% of $start_count)"
  }
  if {$slvt_pct > $slvt_limit} {
    lappend faults [format "SLVT share %.2f%% over %s%%" $slvt_pct $slvt_limit]
  }
  fail_on_faults "eco budget ($file)" $faults
}
