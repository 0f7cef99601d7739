# ======================================================================
# backend.tcl
# Corners, clock and routing checks, reports after placement
# ======================================================================

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The cell views of kit.tcl, one scene a corner, named ss, tt and ff. The
# memories have a typical view only, so every scene takes the same one
# and the SDC derates it. A library name can be read once only, so the
# later scenes get run-time copies of the memory views under names of
# their own, in the stage's output folder.
proc read_kit_corners {corners} {
  set lib_dir $::platform_dir/lib/NLDM
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  set first 1
  foreach corner $corners {
    set scene [string tolower $corner]
    foreach vt {LVT RVT} {
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach memory {fakeram_256x64 fakeregfile_128x64} {
      set file $lib_dir/$memory.lib
      if {!$first} {
        set channel [open $file r]
        set text [read $channel]
        close $channel
        if {![regsub "library\\s*\\(\\s*$memory\\s*\\)" $text "library (${memory}_$scene)" text]} {
          error "corners: no library line in $file"
        }
        set file $::out_dir/${memory}_$scene.lib
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty -corner $scene $file
    }
    set first 0
  }
}

proc open_corners_stage {corners} {
  read_db $::env(FLOW_IN_DB)
  read_kit_corners $corners
}

# The SDC once the tree stands, so that port delays count from the mean
# arrival at the registers
proc read_constraints_on_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------

# Latest rising arrival at an instance pin over the scenes, in ps
proc late_arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || [string is double -strict $value] == 0} {
    error "clock arrival: none at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# Every memory clock pin, on the net of a tree buffer, is clocked within
# TOLERANCE of the mean arrival at the register clock pins. The tree
# builder of some versions puts memories on a tree of their own, well
# ahead of the registers, and any such offset is paid for in hold buffers
# or setup slack at the memory pins.
proc check_memory_clocks {tolerance report} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [$inst getMaster]]} {
      set sum [expr {$sum + [late_arrival [$inst findITerm CLK]]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]

  set faults {}
  set lines {}
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        continue
      }
      set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
      set offset [expr {[late_arrival $iterm] - $mean}]
      set driver [output_iterm $net]
      set master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
      lappend lines [format "%-56s %7.1f ps  driver %s" $name $offset $master]
      if {abs($offset) > $tolerance} {
        lappend faults [format "%s is clocked %.1f ps from the registers' mean" $name $offset]
      }
      if {![regexp {^(CK)?BUF} $master]} {
        lappend faults "$name is not driven by a tree buffer ($master)"
      }
    }
  }
  if {[llength $lines] == 0} {
    lappend faults "no memory clock pin found"
  }

  set channel [open $report w]
  puts $channel [format "registers %d, mean late clock arrival %.1f ps, tolerance %.1f ps, faults %d" \
    $count $mean $tolerance [llength $faults]]
  puts $channel "memory clock pin, late arrival less the mean:"
  foreach line $lines {
    puts $channel "  $line"
  }
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_memory_clocks ($report)" $faults
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Setup and hold at each scene, the clock tree, limits and the causes of
# failing paths, into DIR with the prefix TAG
proc report_scene_timing {dir tag scenes} {
  set lines {}
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/${tag}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 1 > $dir/${tag}_hold_$scene.rpt
    lappend lines [format "%-4s setup_worst_ps %8.1f" $scene [worst_slack -max -scene $scene]]
    lappend lines [format "%-4s setup_tns_ps   %8.1f" $scene [total_negative_slack -max -scene $scene]]
    lappend lines [format "%-4s hold_worst_ps  %8.1f" $scene [worst_slack -min -scene $scene]]
    lappend lines [format "%-4s hold_tns_ps    %8.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  report_clock_skew -digits 1 > $dir/${tag}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $dir/${tag}_limits.rpt
  report_path_causes $dir/${tag}_failing_paths.tsv

  set channel [open $dir/${tag}_timing.rpt w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "timing ($tag): [join $lines {, }]"
}

# ----------------------------------------------------------------------
# Routed level
# ----------------------------------------------------------------------

# The router's marker report at the end of the detailed route holds no
# marker. A missing report fails too.
proc check_route_markers {report} {
  if {![file exists $report]} {
    fail_on_faults "check_route_markers ($report)" [list "no marker report written"]
  }
  set channel [open $report r]
  set markers 0
  set faults {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> kind]} {
      incr markers
      if {[llength $faults] < 20} {
        lappend faults "marker: $kind"
      }
    }
  }
  close $channel
  puts "route markers: $markers"
  fail_on_faults "check_route_markers ($report)" $faults
}

# Every site of every row is covered by a cell, filler, decap or tap
proc check_rows_filled {report} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
  }

  set faults {}
  set gaps 0
  set rows 0
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set pieces [expr {[info exists spans($y)] ? $spans($y) : {}}]
    foreach span [lsort -integer -index 0 $pieces] {
      lassign $span left right
      if {$right <= $x || $left >= [$box xMax]} {
        continue
      }
      if {$left > $x} {
        incr gaps
        if {[llength $faults] < 20} {
          lappend faults [format "row %s: gap from %.3f to %.3f um at y %.3f um" \
            [$row getName] [um $x] [um $left] [um $y]]
        }
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      incr gaps
      if {[llength $faults] < 20} {
        lappend faults [format "row %s: gap from %.3f to %.3f um at y %.3f um" \
          [$row getName] [um $x] [um [$box xMax]] [um $y]]
      }
    }
  }

  set channel [open $report w]
  puts $channel "rows $rows, gaps $gaps"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {$gaps > [llength $faults]} {
    lappend faults "[expr {$gaps - [llength $faults]}] more gaps"
  }
  fail_on_faults "check_rows_filled ($report)" $faults
}

# Cells, fill and utilization of a filled level. Cells leave out taps,
# fillers and decaps, and utilization counts cells, taps and macros over
# the core, as sign-off does.
proc report_filled_area {file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  array set count {cells 0 taps 0 fill 0 macros 0 buffers 0}
  array set area  {cells 0.0 taps 0.0 fill 0.0 macros 0.0 buffers 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } else {
      set kind cells
      if {[regexp {^(BUF|HB)} $name]} {
        incr count(buffers)
        set area(buffers) [expr {$area(buffers) + $size}]
      }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
  }
  set utilization [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]
  set channel [open $file w]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  foreach kind {cells buffers taps fill macros} {
    puts $channel [format "%-8s %6d  %9.1f um2" $kind $count($kind) $area($kind)]
  }
  puts $channel [format "utilization_pct %.1f" $utilization]
  close $channel
  puts [format "area: %d cells (%d buffers), %.1f um2 cells, %d fill cells, utilization %.1f%%" \
    $count(cells) $count(buffers) $area(cells) $count(fill) $utilization]
}
