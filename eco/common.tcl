# ======================================================================
# common.tcl
# SLVT views and cell inventory of the timing ECO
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
