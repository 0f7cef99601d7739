# ======================================================================
# chains.tcl
# Cluster scan segments through the engines, and their check
# ======================================================================

# Needs scan.tcl and flow/common/chains.tcl.

set engine_names {u_engine0 u_engine1 u_engine2 u_engine3}
set core_chains  8
set reg_chain    8

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# Registers of the top reached from a clock port through buffers,
# inverters and clock gates
proc clock_registers {port_name} {
  lassign [port_net $port_name] port net
  set found {}
  set nets [list $net]
  array set visited {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[info exists visited([$current getName])]} {
      continue
    }
    set visited([$current getName]) 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_register $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
        }
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[is_register $master] && [string match SDF* [$master getName]]}]
}

# Net on an engine pin, made if the netlist left the pin open
proc engine_pin_net {engine pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $engine]
  if {$inst eq "NULL"} {
    error "chains: no engine $engine"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "chains: $engine has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${engine}_[string map {[ _ ] {}} $pin]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Threads ORDER from net FIRST to the scan_out port BIT. The buffer that
# drives the port, fed from a tie cell, takes the last QN instead.
# Returns the tie net that it left.
proc thread_segment {first order bit} {
  set previous $first
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lassign [port_net "scan_out\[$bit\]"] out_port out_net
  set driver [output_iterm $out_net]
  if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
    error "chains: scan_out\[$bit\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $previous
  return $old
}

# Chains 0 to 7 leave engine 3 at its south edge and end at the north
# edge, so each top segment is walked from south to north. Chain 8 holds
# every clk_reg flip-flop.
proc stitch_cluster_chains {synchronizers report} {
  set core_flops {}
  set reg_flops  {}
  set core_set [clock_registers clk_core]
  set reg_set  [clock_registers clk_reg]
  foreach inst [concat $core_set $reg_set] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[synchronizer_of $inst $synchronizers] ne {}} {
      error "chains: [plain_name $inst] is a scan flip-flop inside a synchronizer"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "chains: [plain_name $inst] is not clocked on the rising edge"
    }
  }
  foreach inst $core_set {
    if {[is_scan_flop $inst]} {
      lappend core_flops $inst
    }
  }
  foreach inst $reg_set {
    if {[is_scan_flop $inst]} {
      lappend reg_flops $inst
    }
  }

  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
    }
  }
  if {$total != [llength $core_flops] + [llength $reg_flops]} {
    error "chains: $total scan flip-flops, [llength $core_flops] on clk_core and [llength $reg_flops] on clk_reg"
  }

  set ports {}
  for {set bit 0} {$bit < $::core_chains} {incr bit} {
    lassign [port_net "scan_out\[$bit\]"] port
    lappend ports [list $bit [port_x $port]]
  }
  set bits [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $ports]] {lindex $entry 0}]

  set ties  {}
  set lines {}
  foreach bit $bits order [chain_orders $core_flops $::core_chains] {
    set order [lreverse $order]
    set first [engine_pin_net [lindex $::engine_names end] "scan_out\[$bit\]"]
    lappend ties [thread_segment $first $order $bit]
    lappend lines [format "chain %d: engines 0 to 3, then %5d flops, first %s, last %s" $bit [llength $order] \
      [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
  }

  set order [lindex [chain_orders $reg_flops 1] 0]
  lassign [port_net "scan_in\[$::reg_chain\]"] in_port in_net
  lappend ties [thread_segment $in_net $order $::reg_chain]
  lappend lines [format "chain %d: %5d clk_reg flops, first %s, last %s" $::reg_chain [llength $order] \
    [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]

  # Tie cells whose nets now have no load
  set removed 0
  foreach net [lsort -unique $ties] {
    if {$net eq "NULL"} {
      continue
    }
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
  puts $channel "chains 9, top scan flip-flops $total, clk_core [llength $core_flops], clk_reg [llength $reg_flops], tie cells removed $removed"
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "stitch_cluster_chains: [llength $core_flops] clk_core and [llength $reg_flops] clk_reg flip-flops, $removed tie cells removed"
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Scan loads of NET through repeaters: SI pins, scan_out ports, and the
# engines' scan_in pins
proc cluster_scan_loads {net} {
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
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list engine [list [plain_name $inst] $pin]]
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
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

# Chain N runs from scan_in[N] through scan_in[N] and scan_out[N] of
# engines 0 to 3 in turn, then through top flip-flops of clk_core by SI
# and QN alone, to scan_out[N]. Chain 8 holds the clk_reg flip-flops.
# Every top scan flip-flop is on exactly one chain, none lies in a
# synchronizer, and the top segments differ by one flip-flop at most.
proc check_cluster_chains {synchronizers report} {
  set faults {}
  array set seen {}
  array set domain {}
  foreach inst [clock_registers clk_core] {
    set domain([plain_name $inst]) clk_core
  }
  foreach inst [clock_registers clk_reg] {
    set domain([plain_name $inst]) clk_reg
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
    }
  }

  set segments {}
  set lines {}
  for {set bit 0} {$bit <= $::reg_chain} {incr bit} {
    lassign [port_net "scan_in\[$bit\]"] port net
    set clock [expr {$bit == $::reg_chain ? "clk_reg" : "clk_core"}]
    set engines {}
    if {$bit != $::reg_chain} {
      set engines $::engine_names
    }
    set next_engine 0
    set length 0
    set end {}
    while {1} {
      set loads [cluster_scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $bit: [llength $loads] scan loads after $next_engine engines and $length flops"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {$kind eq "engine"} {
        lassign $item engine pin
        set expected [lindex $engines $next_engine]
        if {$engine ne $expected || $pin ne "scan_in\[$bit\]" || $length > 0} {
          lappend faults "chain $bit: reaches $engine/$pin after $next_engine engines and $length flops"
          break
        }
        incr next_engine
        set net [engine_pin_net $engine "scan_out\[$bit\]"]
        continue
      }
      set name [plain_name $item]
      if {$next_engine != [llength $engines]} {
        lappend faults "chain $bit: $name before the engines"
      }
      if {[info exists seen($name)]} {
        lappend faults "chain $bit: $name already on chain $seen($name)"
        break
      }
      set seen($name) $bit
      if {[synchronizer_of $item $synchronizers] ne {}} {
        lappend faults "chain $bit: $name lies in a synchronizer"
      }
      set found [expr {[info exists domain($name)] ? $domain($name) : "no clock"}]
      if {$found ne $clock} {
        lappend faults "chain $bit: $name is on $found, not $clock"
      }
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
    if {$bit != $::reg_chain} {
      lappend segments $length
    }
    lappend lines [format "chain %d: %d engines, %5d top flops on %s, ends at %s" $bit $next_engine $length $clock \
      [expr {$end eq "" ? "no port" : $end}]]
  }

  set on_chains [array size seen]
  if {$on_chains != $total} {
    lappend faults "[expr {$total - $on_chains}] of $total top scan flip-flops on no chain"
  }
  if {[tcl::mathfunc::max {*}$segments] - [tcl::mathfunc::min {*}$segments] > 1} {
    lappend faults "top segments from [tcl::mathfunc::min {*}$segments] to [tcl::mathfunc::max {*}$segments] flops"
  }

  set channel [open $report w]
  puts $channel "chains 9, top scan flip-flops $total, on chains $on_chains, faults [llength $faults]"
  foreach line $lines {
    puts $channel $line
  }
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_cluster_chains ($report)" $faults
}
