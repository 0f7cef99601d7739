# ======================================================================
# checks.tcl
# Stage checks that stop the flow on a fault
# ======================================================================

# Every check writes its report first and then raises an error naming the
# faults, so that the stage exits non-zero and make stops.

proc fail_on_faults {check faults} {
  set ::last_faults $faults
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "$check: $fault"
    }
    error "$check: [llength $faults] fault(s)"
  }
  puts "$check: clean"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Track positions of a layer as a dict, for membership tests
proc layer_tracks {layer axis} {
  set key "[$layer getName]/$axis"
  if {![info exists ::track_cache($key)]} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions {}
    if {$grid ne "NULL"} {
      foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set positions $position 1
      }
    }
    set ::track_cache($key) $positions
  }
  return $::track_cache($key)
}

proc report_macros {file} {
  set channel [open $file w]
  puts $channel [format "%-52s %-20s %9s %9s %9s %9s %-6s %s" \
    instance master x_um y_um right_um top_um orient status]
  foreach inst [block_macros] {
    set box [$inst getBBox]
    puts $channel [format "%-52s %-20s %9.3f %9.3f %9.3f %9.3f %-6s %s" \
      [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $channel
}

# A macro is legal when it is fixed, lies inside the core on the
# manufacturing grid, overlaps no other macro, and its signal pins sit on
# routing tracks of their layer.
proc check_macros {report} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core   [$block getCoreArea]
  set macros [block_macros]
  set faults {}

  if {[llength $macros] == 0} {
    lappend faults "no macros in the block"
  }

  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {label value} [list x [$box xMin] y [$box yMin]] {
      if {$value % $grid != 0} {
        lappend faults "$name is off the manufacturing grid in $label"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set pin_box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set tracks [layer_tracks $layer y]
      } else {
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set tracks [layer_tracks $layer x]
      }
      if {![dict exists $tracks $centre]} {
        lappend faults "$name/[$mterm getName] is off the [$layer getName] tracks"
      }
    }
  }

  # Pairwise overlap of the macro outlines
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set box_a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set box_b [[lindex $macros $j] getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend faults "[string map {\\ {}} [[lindex $macros $i] getName]] overlaps [string map {\\ {}} [[lindex $macros $j] getName]]"
      }
    }
  }

  fail_on_faults "check_macros ($report)" $faults
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Every point of every row must lie within the kit's 30 um of a tap along
# both of its wells. A row shares one well with the row above and the
# other with the row below, so each side counts the taps of two rows.
proc check_taps {tap_master report {limit_um 30.0}} {
  set block [ord::get_db_block]
  set limit [expr {int($limit_um * [$block getDbUnitsPerMicron])}]
  set step  [expr {int([$block getDbUnitsPerMicron])}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set box [$inst getBBox]
      lappend taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set row_ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
    lappend row_ys [$box yMin]
  }
  set row_ys [lsort -integer -unique $row_ys]

  set faults {}
  set worst 0
  for {set index 0} {$index < [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    set own [expr {[info exists taps($y)] ? $taps($y) : {}}]
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      set near $own
      if {$neighbour >= 0 && $neighbour < [llength $row_ys]} {
        set other [lindex $row_ys $neighbour]
        if {[info exists taps($other)]} {
          set near [concat $near $taps($other)]
        }
      }
      foreach segment $segments($y) {
        lassign $segment x_min x_max
        for {set x $x_min} {$x <= $x_max} {incr x $step} {
          set distance 1e12
          foreach tap $near {
            set distance [expr {min($distance, abs($tap - $x))}]
          }
          set worst [expr {max($worst, $distance)}]
          if {$distance > $limit} {
            if {$distance >= 1e12} {
              lappend faults [format "row at y %.3f um, x %.3f um: no tap on either well" [um $y] [um $x]]
            } else {
              lappend faults [format "row at y %.3f um, x %.3f um: nearest tap %.2f um away" \
                [um $y] [um $x] [um $distance]]
            }
            break
          }
        }
      }
    }
  }

  set channel [open $report w]
  puts $channel [format "rows %d, tap cells %d (end caps included), worst distance to a tap %.2f um, limit %.1f um, faults %d" \
    [llength [$block getRows]] [llength [concat {*}[array get taps]]] [um $worst] $limit_um [llength $faults]]
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_taps ($report)" $faults
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# Every power and ground pin of every instance is on a net of its kind
proc check_supply_pins {report} {
  set block  [ord::get_db_block]
  set pins   0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if {$pins == 0} {
    lappend faults "no supply pins found"
  }

  set channel [open $report w]
  puts $channel "instances [llength [$block getInsts]], supply pins $pins, faults [llength $faults]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_supply_pins ($report)" $faults
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every endpoint timed, every register clocked, no loops. Missing port
# delays are listed for information only: inputs under case analysis and
# scan ports may lack them by intent.
proc check_constraints {report {list_port_delays 1}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set channel [open $report r]
  set text [read $channel]
  close $channel

  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
      lappend faults $message
    }
  }

  if {$list_port_delays} {
    check_setup -verbose -no_input_delay -no_output_delay >> $report
  }
  fail_on_faults "check_constraints ($report)" $faults
}

# ----------------------------------------------------------------------
# Placed level
# ----------------------------------------------------------------------

# Cells, grids, supply pins and macros of a placed level, each with its
# report in DIR
proc check_placed_level {dir} {
  check_placement -verbose -report_file_name $dir/placement.rpt
  check_power_grid -net VDD -error_file $dir/grid_VDD.rpt
  check_power_grid -net VSS -error_file $dir/grid_VSS.rpt
  check_supply_pins $dir/supply_pins.rpt
  report_macros     $dir/macros.rpt
  check_macros      $dir/macros.rpt
}

# Timing with wires estimated from the placement, and the causes of the
# failing paths
proc report_placed_timing {dir {tag ""}} {
  estimate_parasitics -placement
  report_timing_summary $dir $tag
  report_path_causes $dir/[expr {$tag eq "" ? "" : "${tag}_"}]failing_paths.tsv
}

# Trial route of a copy, for the record only
proc report_trial_route {file} {
  set routable [trial_route $file]
  puts "routability: [expr {$routable ? "routes" : "does not route"}] by the trial route"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Reports go to DIR, their names prefixed by TAG when one is given
proc report_timing_summary {dir {tag ""}} {
  set prefix [expr {$tag eq "" ? "" : "${tag}_"}]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/${prefix}setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/${prefix}hold_paths.rpt

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns  [worst_slack -min]
  set channel [open $dir/${prefix}timing.rpt w]
  puts $channel [format "setup_wns_ps %.1f" [expr {min(0.0, $setup_wns)}]]
  puts $channel [format "setup_tns_ps %.1f" $setup_tns]
  puts $channel [format "setup_worst_slack_ps %.1f" $setup_wns]
  puts $channel [format "hold_worst_slack_ps %.1f" $hold_wns]
  close $channel
  puts [format "timing%s: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps (ideal clocks)" \
    [expr {$tag eq "" ? "" : " ($tag)"}] $setup_wns $setup_tns $hold_wns]
}

# Cells exclude taps and end caps. Utilization counts cells, taps and
# macros over the core, as sign-off does.
proc report_area_summary {file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  set slvt 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
      if {[string match DFF* $name]} {
        incr flops
      }
      if {[string match SDF* $name]} {
        incr scan_flops
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set channel [open $file w]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "taps %d" $taps]
  puts $channel [format "tap_area_um2 %.1f" $tap_area]
  puts $channel [format "macros %d" $macros]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "utilization_pct %.1f" $utilization]
  puts $channel [format "scan_flops %d" $scan_flops]
  puts $channel [format "plain_flops %d" $flops]
  puts $channel [format "slvt_cells %d" $slvt]
  puts $channel [format "slvt_share_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  close $channel
  puts [format "area: %d cells, %.1f um2 cells, %.1f um2 macros, utilization %.1f%%, SLVT %d" \
    $cells $cell_area $macro_area $utilization $slvt]
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Every signal port is placed on the die edge that EDGES gives for its
# name, as pairs of left, right, top or bottom and a list of name patterns
proc check_port_edges {edges report} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set faults {}
  set count  0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name   [$bterm getName]
    set wanted {}
    foreach {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    if {$wanted eq {}} {
      lappend faults "$name has no edge"
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$bterm getBBox]
    set found {}
    if {[$box xMin] == [$die xMin]} { lappend found left }
    if {[$box xMax] == [$die xMax]} { lappend found right }
    if {[$box yMax] == [$die yMax]} { lappend found top }
    if {[$box yMin] == [$die yMin]} { lappend found bottom }
    if {$wanted ni $found} {
      lappend faults "$name lies on [expr {$found eq {} ? {no edge} : $found}], not $wanted"
    }
  }

  set channel [open $report w]
  puts $channel "signal ports $count, faults [llength $faults]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_port_edges ($report)" $faults
}
