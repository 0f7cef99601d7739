# ======================================================================
# scan.tcl
# Swap of plain flip-flops for scan flip-flops
# ======================================================================

# DFFHQN and DFFLQN map pin for pin onto SDFH and SDFL, whose QN is the
# complement of D while SE is low. A flip-flop with a Q output gets the
# scan cell and an inverter that gives Q back from QN. Until the chains
# are stitched after placement, SI reads the cell's own QN, so that every
# SI is a timed endpoint with a wire as short as a stitched one.
proc scan_master {name} {
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(SL|L|R)$} $name -> edge inverted size vt]} {
    return {}
  }
  set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
  if {$master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  return [list $master [expr {$inverted eq "N"}] $vt]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan_swap: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# Synchronizer instances as listed by synthesis, one path a line
proc read_synchronizers {file} {
  set paths {}
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lappend paths [lindex [split $line "\t"] 0]
  }
  close $channel
  return $paths
}

# Instance names carry escapes before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Synchronizer that holds the instance, or empty
proc synchronizer_of {inst synchronizers} {
  set name [plain_name $inst]
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      return $path
    }
  }
  return {}
}

proc scan_enable_net {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan: no scan_en port"
  }
  return [$port getNet]
}

# Flip-flops and latches, clock gates and blocks apart
proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] &&
                ![string match ICG* [$master getName]]}]
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Every register outside the synchronizers is swapped. Those inside stay
# plain, so that no scan mux sits in a synchronizer's path and no chain
# ends on its first stage. Writes a report and fails if nothing was
# swapped.
proc swap_to_scan {synchronizers report} {
  set block    [ord::get_db_block]
  set scan_net [scan_enable_net]

  set swapped   0
  set inverters 0
  set kept      {}
  set unscanned {}
  array set counts {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {![is_register $master]} {
      continue
    }
    if {[synchronizer_of $inst $synchronizers] ne {}} {
      lappend kept $name
      continue
    }
    set target [scan_master [$master getName]]
    if {$target eq {}} {
      lappend unscanned "$name ([$master getName])"
      continue
    }
    lassign $target scan has_qn vt

    set nets {}
    foreach pin {D CLK QN Q} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }

    set new [odb::dbInst_create $block $scan "${name}__scan"]
    $new setOrient [$inst getOrient]
    $new setLocation {*}[$inst getLocation]
    connect_pin $new D   [dict get $nets D]
    connect_pin $new CLK [dict get $nets CLK]
    connect_pin $new SE  $scan_net

    set output [expr {$has_qn ? [dict get $nets QN] : "NULL"}]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}__qn"]
    }
    connect_pin $new QN $output
    connect_pin $new SI $output

    if {!$has_qn && [dict get $nets Q] ne "NULL"} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] "${name}__q"]
      connect_pin $inverter A $output
      connect_pin $inverter Y [dict get $nets Q]
      incr inverters
    }

    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
    incr counts([$scan getName])
  }

  set channel [open $report w]
  puts $channel "swapped $swapped, inverters added $inverters, synchronizer stages kept [llength $kept], other sequential cells [llength $unscanned]"
  foreach master [lsort [array names counts]] {
    puts $channel [format "  %-24s %6d" $master $counts($master)]
  }
  foreach name $kept {
    puts $channel "kept: [string map {\\ {}} $name]"
  }
  foreach name $unscanned {
    puts $channel "not scanned: [string map {\\ {}} $name]"
  }
  close $channel
  puts "scan_swap: swapped $swapped flip-flops, [llength $kept] synchronizer stages kept, [llength $unscanned] other sequential cells"

  if {$swapped == 0} {
    error "scan_swap: no flip-flop swapped"
  }
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Net that drives NET through buffers and pairs of inverters, or NULL
# where another cell or an odd number of inverters lies between
proc buffered_source {net} {
  if {[info exists ::buffered_source_cache([$net getName])]} {
    return $::buffered_source_cache([$net getName])
  }
  set source   $net
  set inverted 0
  while {1} {
    set driver {}
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inverted
    } elseif {![regexp {^(CK)?BUF|^HB} $master]} {
      set source NULL
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if {$inverted % 2 != 0} {
    set source NULL
  }
  set ::buffered_source_cache([$net getName]) $source
  return $source
}

# Every register outside the synchronizers is a scan flip-flop whose SE
# is fed from scan_en, every register inside one is plain, and every
# synchronizer has at least one register
proc check_scan {synchronizers report} {
  set block    [ord::get_db_block]
  set scan_net [scan_enable_net]
  set faults   {}
  set scanned  0
  set kept     0
  array set stages {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
      continue
    }
    set name [plain_name $inst]
    set scan [string match SDF* [$master getName]]
    set path [synchronizer_of $inst $synchronizers]
    if {$path ne {}} {
      incr stages($path)
      incr kept
      if {$scan} {
        lappend faults "$name is a scan flip-flop inside synchronizer $path"
      }
      continue
    }
    if {!$scan} {
      lappend faults "$name ([$master getName]) is not a scan flip-flop"
      continue
    }
    incr scanned
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [buffered_source $enable] ne $scan_net} {
      lappend faults "$name/SE is not fed from scan_en"
    }
  }

  foreach path $synchronizers {
    if {![info exists stages($path)]} {
      lappend faults "synchronizer $path has no register"
    }
  }

  set channel [open $report w]
  puts $channel "scan flip-flops $scanned, synchronizers [llength $synchronizers], plain stages $kept, faults [llength $faults]"
  foreach path [lsort [array names stages]] {
    puts $channel [format "  %-48s %2d stages" $path $stages($path)]
  }
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel

  fail_on_faults "check_scan ($report)" $faults
}
