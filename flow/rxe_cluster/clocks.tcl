# ======================================================================
# clocks.tcl
# Cluster memory clocks and engine insertion delay
# ======================================================================

# Needs scan.tcl, flow/common/chains.tcl, backend.tcl and chains.tcl of
# the cluster.

# ----------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------

proc memory_clock_iterms {} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq "rxe_engine"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Takes the memory clock pins off the root net, and returns each with
# the net that it left
proc detach_memory_clocks {} {
  set detached {}
  foreach iterm [memory_clock_iterms] {
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "memory clocks: [llength $detached] pins detached"
  return $detached
}

# Nets below ROOT, through tree buffers and no clock gate, that drive
# register clock pins
proc register_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        incr registers
      } elseif {[is_buffer $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Mean late clock arrival at the clk_core registers, in ps
proc register_mean_arrival {} {
  set registers [clock_registers clk_core]
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [late_arrival [$inst findITerm CLK]]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Each memory gets a clock buffer of its own, 2.5 um west of its clock
# pins and so clear of the cells' keep-out at its pin edge, fed from the
# register tree as tune_memory_clocks picks. A pin joined to a leaf net
# itself came 40 to 80 ps late.
proc attach_memory_clocks {detached master} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  array set pins {}
  array set roots {}
  foreach entry $detached {
    lassign $entry iterm root
    set inst [$iterm getInst]
    lappend pins([$inst getName]) $iterm
    set roots([$inst getName]) $root
  }

  set index 0
  foreach name [lsort [array names pins]] {
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $roots($name)
    foreach iterm $pins($name) {
      $iterm connect $net
    }
    lassign [[lindex $pins($name) 0] getAvgXY] found pin_x pin_y
    $buffer setLocation [expr {int($pin_x) - [ord::microns_to_dbu 2.5] - [$buffer_master getWidth]}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  tune_memory_clocks
}

# Buffers that attach_memory_clocks made
proc memory_clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match memory_clock_buffer_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Feeds each memory clock buffer from the net ahead of one of the eight
# nearest leaf buffers of the register tree, or from the net one level
# above, whichever clocks the memory nearest the registers' mean
proc tune_memory_clocks {} {
  set root [lindex [port_net clk_core] 1]
  set leaves [register_leaf_nets $root]
  foreach buffer [memory_clock_buffers] {
    set input [$buffer findITerm A]
    set pin {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin $iterm
        break
      }
    }
    lassign [inst_centre $buffer] buffer_x buffer_y

    set nearby {}
    foreach net $leaves {
      set driver [output_iterm $net]
      if {$driver eq "NULL" || [$driver getInst] eq $buffer} {
        continue
      }
      lassign [inst_centre [$driver getInst]] x y
      lappend nearby [list [$driver getInst] [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
    }
    set feeds {}
    foreach entry [lrange [lsort -real -index 1 $nearby] 0 7] {
      set leaf_feed [[[lindex $entry 0] findITerm A] getNet]
      lappend feeds $leaf_feed
      set parent [output_iterm $leaf_feed]
      if {$parent ne "NULL" && [is_buffer [[$parent getInst] getMaster]]} {
        lappend feeds [[[$parent getInst] findITerm A] getNet]
      }
    }
    set feeds [lsort -unique $feeds]

    set best {}
    set best_offset inf
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      set offset [expr {[late_arrival $pin] - [register_mean_arrival]}]
      if {abs($offset) < abs($best_offset)} {
        set best $feed
        set best_offset $offset
      }
    }
    $input disconnect
    $input connect $best
    puts [format "memory clocks: %s from %s, %.1f ps from the registers' mean, among %d feeds" \
      [plain_name [$pin getInst]] [$best getName] $best_offset [llength $feeds]]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Every memory clock pin is driven by a tree buffer and clocked within
# TOLERANCE of the mean late arrival at the clk_core registers
proc check_cluster_memory_clocks {tolerance report} {
  set registers [clock_registers clk_core]
  set mean [register_mean_arrival]

  set faults {}
  set lines {}
  foreach iterm [memory_clock_iterms] {
    set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    set offset [expr {[late_arrival $iterm] - $mean}]
    set driver [output_iterm [$iterm getNet]]
    set master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
    lappend lines [format "%-56s %7.1f ps  driver %s" $name $offset $master]
    if {abs($offset) > $tolerance} {
      lappend faults [format "%s is clocked %.1f ps from the registers' mean" $name $offset]
    }
    if {![regexp {^(CK)?BUF} $master]} {
      lappend faults "$name is not driven by a tree buffer ($master)"
    }
  }
  if {[llength $lines] == 0} {
    lappend faults "no memory clock pin found"
  }

  set channel [open $report w]
  puts $channel [format "clk_core registers %d, mean late clock arrival %.1f ps, tolerance %.1f ps, faults %d" \
    [llength $registers] $mean $tolerance [llength $faults]]
  puts $channel "memory clock pin, late arrival less the mean:"
  foreach line $lines {
    puts $channel "  $line"
  }
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_cluster_memory_clocks ($report)" $faults
}

# Latest clock tree path inside the engine at the smallest input slew,
# from its timing view, in ps
proc view_clock_latency {view} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} \
      $text -> value]} {
    error "engine latency: no max_clock_tree_path in $view"
  }
  return $value
}

# Engine registers, at the engine's clock pin plus the latency that its
# view gives, against the mean of the top's clk_core registers, at the
# scene that is timed
proc report_engine_latency {view report} {
  set latency [view_clock_latency $view]
  set mean [register_mean_arrival]

  set channel [open $report w]
  puts $channel [format "view %s, engine clock latency %.1f ps, top clk_core register mean %.1f ps" \
    [file tail $view] $latency $mean]
  set lines {}
  foreach name $::engine_names {
    set inst [[ord::get_db_block] findInst $name]
    set pin [late_arrival [$inst findITerm clk_core]]
    set offset [expr {$pin + $latency - $mean}]
    puts $channel [format "%-10s pin %7.1f ps, registers %7.1f ps, against the top's mean %+7.1f ps" \
      $name $pin [expr {$pin + $latency}] $offset]
    lappend lines [format "%s %+.1f" $name $offset]
  }
  close $channel
  puts "engine latency ([file tail $view]): [join $lines {, }] ps"
}

# ----------------------------------------------------------------------
# Engine clock pins
# ----------------------------------------------------------------------

# The tree builder balances each engine's clock pin against the top's
# registers with the latency of the engine's view, but the engines'
# registers then arrive ahead of the top's: in layout C11 by 19 to 25 ps
# on the tree's estimate and by 41 to 47 ps once routed and extracted,
# since the long nets to the engine pins go onto M6 and M7 and lose more
# delay than the top's short leaf nets. The clock arrival check across
# the levels holds the port registers of both sides within 61 ps of their
# common mean.
#
# Each engine whose registers the estimate puts more than a few ps ahead
# of AIM gets a short chain of buffers in front of its clock pin: of the
# chains in CHAINS (lists of masters), the one that brings the estimate
# nearest AIM, or none if none comes nearer than the pin as built. Only
# delay can be added here; an engine that is late stays as it is.
proc aim_engine_clocks {view aim chains report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latency [view_clock_latency $view]

  set lines {}
  foreach name $::engine_names {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk_core]
    set net [$pin getNet]
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      error "engine clocks: $name/clk_core has no driver"
    }
    lassign [inst_centre [$driver getInst]] x y

    estimate_parasitics -placement
    set before [expr {[late_arrival $pin] + $latency - [register_mean_arrival]}]
    set best {}
    set best_offset $before
    if {$before < $aim} {
      foreach chain $chains {
        set made [engine_clock_chain $name $pin $net $chain $x $y]
        estimate_parasitics -placement
        set offset [expr {[late_arrival $pin] + $latency - [register_mean_arrival]}]
        remove_engine_clock_chain $pin $net $made
        if {abs($offset - $aim) < abs($best_offset - $aim)} {
          set best $chain
          set best_offset $offset
        }
      }
    }
    if {[llength $best]} {
      engine_clock_chain $name $pin $net $best $x $y
    }
    lappend lines [format "%-10s before %+7.1f ps, after %+7.1f ps, aim %+.1f ps, chain {%s}" \
      $name $before $best_offset $aim [join $best { }]]
  }
  estimate_parasitics -placement

  set channel [open $report w]
  puts $channel "engine registers against the top's clk_core register mean, late arrival, view latency $latency ps:"
  foreach line $lines {
    puts $channel "  $line"
  }
  close $channel
  foreach line $lines {
    puts "engine clocks: $line"
  }
}

# Puts a chain of buffers of MASTERS between NET and the engine pin PIN,
# at X Y, and returns the buffers and nets made
proc engine_clock_chain {name pin net masters x y} {
  set block [ord::get_db_block]
  set made {}
  set feed $net
  $pin disconnect
  set index 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "engine clocks: no master $master_name"
    }
    set buffer [odb::dbInst_create $block $master ${name}_clock_delay_$index]
    set out [odb::dbNet_create $block ${name}_clock_delay_net_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $out
    set feed $out
    incr index
  }
  $pin connect $feed
  return $made
}

proc remove_engine_clock_chain {pin net made} {
  $pin disconnect
  foreach {buffer out} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  $pin connect $net
}
