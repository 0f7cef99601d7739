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

# Flip-flops whose path matches keep_pattern stay plain. Writes a report
# and fails if nothing was swapped.
proc swap_to_scan {keep_pattern report} {
  set block [ord::get_db_block]

  set scan_port [$block findBTerm scan_en]
  if {$scan_port eq "NULL"} {
    error "scan_swap: no scan_en port"
  }
  set scan_net [$scan_port getNet]

  set swapped   0
  set inverters 0
  set kept      {}
  set unscanned {}
  array set counts {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set target [scan_master [$master getName]]
    if {$target eq {}} {
      if {![string match ICG* [$master getName]]} {
        lappend unscanned "$name ([$master getName])"
      }
      continue
    }
    if {[regexp $keep_pattern $name]} {
      lappend kept $name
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
