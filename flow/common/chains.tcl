# ======================================================================
# chains.tcl
# Scan chains by location, port buffers and checks
# ======================================================================

# Needs scan.tcl for plain_name, is_register and synchronizer_of.

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "chains: no port $name"
  }
  return [list $port [$port getNet]]
}

proc port_x {port} {
  set box [$port getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^(CK)?BUF|^HB} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(CK)?(BUF|INV)|^HB} [$master getName]]
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Splits the flops into COUNT groups of equal size by x, and walks each
# group from north to south in bands, east and west in turn. A band holds
# about sqrt(3 n W / H) flops, which keeps the walk near its shortest.
proc chain_orders {flops count} {
  set points {}
  foreach inst $flops {
    lappend points [concat $inst [inst_centre $inst]]
  }
  set points [lsort -integer -index 1 $points]

  set total  [llength $points]
  set orders {}
  set start  0
  for {set group 0} {$group < $count} {incr group} {
    set size    [expr {$total / $count + ($group < $total % $count ? 1 : 0)}]
    set members [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size

    set xs [lmap point $members {lindex $point 1}]
    set ys [lmap point $members {lindex $point 2}]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set per_band [expr {max(2, int(round(sqrt(3.0 * $size * $width / $height))))}]

    set members [lsort -integer -decreasing -index 2 $members]
    set order {}
    set east 1
    for {set first 0} {$first < $size} {incr first $per_band} {
      set band [lrange $members $first [expr {$first + $per_band - 1}]]
      set band [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 1 $band]
      foreach point $band {
        lappend order [lindex $point 0]
      }
      set east [expr {!$east}]
    }
    lappend orders $order
  }
  return $orders
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Chain N runs from scan_in[N] through its flops to scan_out[N]. Each SI
# takes the QN net of the flop before it, so the chains invert. The
# groups are handed out west to east in the order of the ports' x, and a
# tie between ports goes by bit. The buffer that synthesis left on each
# scan_out, fed from a tie cell, now takes the last QN, and ties left
# without a load are removed.
proc stitch_chains {count synchronizers report} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || ![string match SDF* [$master getName]]} {
      continue
    }
    if {[synchronizer_of $inst $synchronizers] ne {}} {
      error "chains: [plain_name $inst] is a scan flip-flop inside a synchronizer"
    }
    if {![string match SDFH* [$master getName]]} {
      error "chains: [plain_name $inst] is not clocked on the rising edge"
    }
    lappend flops $inst
  }
  if {[llength $flops] < $count} {
    error "chains: [llength $flops] scan flip-flops for $count chains"
  }

  set ports {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lassign [port_net "scan_in\[$bit\]"] port
    lappend ports [list $bit [port_x $port]]
  }
  set bits [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $ports]] {lindex $entry 0}]

  set orders [chain_orders $flops $count]
  set ties   {}
  set lines  {}
  foreach bit $bits order $orders {
    lassign [port_net "scan_in\[$bit\]"] in_port in_net
    lassign [port_net "scan_out\[$bit\]"] out_port out_net

    set previous $in_net
    set length 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }

    set driver [output_iterm $out_net]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      error "chains: scan_out\[$bit\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} {
      lappend ties $old
    }

    lappend lines [format "chain %d: %5d flops, first %s, last %s" $bit $length \
      [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
  }

  # Tie cells whose nets now have no load
  set removed 0
  foreach net [lsort -unique $ties] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      set driver [output_iterm $net]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }

  set channel [open $report w]
  puts $channel "chains $count, scan flip-flops [llength $flops], tie cells removed $removed"
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "stitch_chains: [llength $flops] flip-flops in $count chains, $removed tie cells removed"
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# SI pins and scan_out ports that NET reaches through buffers and
# inverters, which repairs put in
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Every chain runs from scan_in[N] to scan_out[N] through SI and QN
# alone, repeaters aside, every scan flip-flop is on exactly one chain,
# none lies in a synchronizer, and the lengths differ by one at most.
proc check_chains {count synchronizers report} {
  set block  [ord::get_db_block]
  set faults {}
  array set seen {}
  set total 0
  foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && [string match SDF* [[$inst getMaster] getName]]} {
      incr total
    }
  }

  set lengths {}
  set lines {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lassign [port_net "scan_in\[$bit\]"] port net
    set length 0
    set wire 0
    set last {}
    set end {}
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $bit: [llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      set name [plain_name $item]
      if {[info exists seen($name)]} {
        lappend faults "chain $bit: $name already on chain $seen($name)"
        break
      }
      set seen($name) $bit
      if {[synchronizer_of $item $synchronizers] ne {}} {
        lappend faults "chain $bit: $name lies in a synchronizer"
      }
      set here [inst_centre $item]
      if {$last ne {}} {
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      }
      set last $here
      incr length
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $bit: $name has no QN net"
        break
      }
    }
    if {$end ne "" && $end ne "scan_out\[$bit\]"} {
      lappend faults "chain $bit ends on $end, not scan_out\[$bit\]"
    }
    lappend lengths $length
    lappend lines [format "chain %d: %5d flops, %8.1f um between flops, ends at %s" $bit $length [um $wire] \
      [expr {$end eq "" ? "no port" : $end}]]
  }

  set on_chains [array size seen]
  if {$on_chains != $total} {
    lappend faults "[expr {$total - $on_chains}] of $total scan flip-flops on no chain"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }

  set channel [open $report w]
  puts $channel "chains $count, scan flip-flops $total, on chains $on_chains, faults [llength $faults]"
  foreach line $lines {
    puts $channel $line
  }
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_chains ($report)" $faults
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Input ports, SKIP aside, whose net reaches logic and not only
# registers, buffers or inverters
proc logic_inputs {skip} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || $name in $skip} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {![$cell isSequential] && ![is_repeater $cell]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Every input port that meets logic gets a buffer of its own, since
# sign-off asks for one between a switching port and the logic. The
# buffers are kept from later repairs, which would take them out again.
proc buffer_logic_inputs {master skip} {
  set names {}
  foreach port [logic_inputs $skip] {
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $master \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    lappend names [$port getName]
  }
  puts "port buffers: [llength $names] input ports that meet logic ([join $names {, }])"
}

proc check_input_buffers {skip report} {
  set faults [lmap port [logic_inputs $skip] {format "%s meets logic with no buffer" [$port getName]}]
  set channel [open $report w]
  puts $channel "input ports meeting logic without a buffer: [llength $faults]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  fail_on_faults "check_input_buffers ($report)" $faults
}
