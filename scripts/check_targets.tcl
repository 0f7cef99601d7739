# ======================================================================
# check_targets.tcl
# Placed layout held to floorplan and scan targets
# ======================================================================

# Every item prints one line, PASS or FAIL, its key and its figure. An
# item that cannot be judged prints FAIL with the reason.

set level        $::env(TARGETS_LEVEL)
set def_file     $::env(TARGETS_DEF)
set platform_dir $::env(TARGETS_PLATFORM_DIR)

# ----------------------------------------------------------------------
# Targets of the specification, sections 8 and 9
# ----------------------------------------------------------------------

set engine_die_um        {259.2 110.97}
set engine_utilization   54.0
set utilization_band     0.5
set macro_channel_um     8.0
set engine_top_layer     M6
set cluster_ratio_low    1.5
set cluster_ratio_high   1.7
set cluster_channel_max  12.0
set strip_halo_um        2.0
set strip_width_um       38.0
set cluster_top_layer    M7

# Engine and strip origins are snapped to the 0.048 um pitch of M4 and M5
set snap_um              0.1

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

set passed 0
set failed 0

proc verdict {key pass figure} {
  if {$pass} {
    incr ::passed
    puts [format "PASS %-26s %s" $key $figure]
  } else {
    incr ::failed
    puts [format "FAIL %-26s %s" $key $figure]
  }
}

# An item whose body raises an error fails with the message
proc item {key body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $key 0 "could not be judged: $message"
  }
}

proc finish {} {
  puts "check_targets: $::level, [expr {$::passed + $::failed}] items, $::passed PASS, $::failed FAIL"
  exit [expr {$::failed > 0}]
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

if {![file exists $def_file]} {
  verdict ${level}_layout 0 "no placed DEF at $def_file"
  finish
}

set lef_dir $platform_dir/lef
set lefs [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeregfile_128x64.lef]
if {$level eq "cluster"} {
  lappend lefs $::env(TARGETS_ENGINE_LEF)
}
foreach lef $lefs {
  if {![file exists $lef]} {
    verdict ${level}_layout 0 "no LEF at $lef"
    finish
  }
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc routing_level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name in the technology"
  }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------
# Settings of the flow scripts
# ----------------------------------------------------------------------

proc script_lines {file} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# The value of a plain 'set NAME NUMBER' line, which must be there once
proc flow_setting {file name} {
  set values {}
  foreach line [script_lines $file] {
    if {[regexp "^\\s*set\\s+$name\\s+(\[-0-9.\]+)\\s*$" $line -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 1} {
    error "$file sets $name [llength $values] times"
  }
  return [lindex $values 0]
}

# The top signal layer of the flow's set_routing_layers line
proc flow_signal_top {file} {
  set tops {}
  foreach line [script_lines $file] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(M\d+)-(M\d+)} $line -> low high]} {
      lappend tops $high
    }
  }
  if {[llength $tops] != 1} {
    error "$file has [llength $tops] set_routing_layers lines with -signal"
  }
  return [lindex $tops 0]
}

# ----------------------------------------------------------------------
# Common items
# ----------------------------------------------------------------------

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_terms {} {
  set terms {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend terms $term
    }
  }
  return $terms
}

# Die edge that a port's pin shapes touch
proc port_edge {term} {
  set edges {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$::die xMin]} { lappend edges west }
      if {[$box xMax] >= [$::die xMax]} { lappend edges east }
      if {[$box yMax] >= [$::die yMax]} { lappend edges north }
      if {[$box yMin] <= [$::die yMin]} { lappend edges south }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] == 0} {
    return none
  }
  return [join $edges +]
}

# Rules are pairs of an edge and name patterns. Every pattern has to
# match at least one port.
proc check_pin_sides {key rules} {
  set placed 0
  set faults {}
  foreach {edge patterns} $rules {
    foreach pattern $patterns {
      set matched 0
      foreach term [signal_terms] {
        set name [$term getName]
        if {![string match $pattern $name]} {
          continue
        }
        incr matched
        incr placed
        set actual [port_edge $term]
        if {$actual ne $edge} {
          lappend faults "$name on $actual, not $edge"
        }
      }
      if {$matched == 0} {
        lappend faults "no port matches $pattern"
      }
    }
  }
  if {[llength $faults] == 0} {
    verdict $key 1 "$placed ports on their edges"
  } else {
    verdict $key 0 "[llength $faults] faults: [join [lrange $faults 0 7] {; }]"
  }
}

proc check_pin_layers {key top_layer {note ""}} {
  set limit   [routing_level $top_layer]
  set highest 0
  set faults  {}
  foreach term [signal_terms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level > $highest} {
          set highest $level
          set highest_name [$layer getName]
        }
        if {$level > $limit} {
          lappend faults "[$term getName] on [$layer getName]"
        }
      }
    }
  }
  if {$highest == 0} {
    error "no signal pin shapes found"
  }
  if {[llength $faults] == 0} {
    verdict $key 1 "highest signal pin layer $highest_name$note, limit $top_layer"
  } else {
    verdict $key 0 "[llength $faults] pins above $top_layer$note: [join [lrange [lsort -unique $faults] 0 7] {; }]"
  }
}

# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------

proc check_engine {} {
  set floorplan_script flow/rxe_engine/floorplan.tcl
  set taps_script      flow/rxe_engine/taps.tcl

  item engine_die {
    set width  [um [$::die dx]]
    set height [um [$::die dy]]
    set flow_width  [flow_setting $floorplan_script die_width]
    set flow_height [flow_setting $floorplan_script die_height]
    lassign $::engine_die_um spec_width spec_height
    set pass [expr {abs($width - $flow_width) < 0.001 && abs($height - $flow_height) < 0.001
                    && abs($flow_width - $spec_width) < 0.001 && abs($flow_height - $spec_height) < 0.001}]
    verdict engine_die $pass [format "%.3f x %.3f um, flow script %s x %s, target %s x %s" \
      $width $height $flow_width $flow_height $spec_width $spec_height]
  }

  # Cells include taps and buffers, and fill would be left out
  item engine_utilization {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP_FILL} || [string match FILLER* [$master getName]]} {
        continue
      }
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
    if {$core_area <= 0} {
      error "no core area"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    # The frozen outline moves in steps of two sites and one row, so the
    # figure is held to within half a point of the target
    verdict engine_utilization [expr {abs($utilization - $::engine_utilization) <= $::utilization_band}] [format \
      "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% +/- %.1f" \
      $utilization $cell_area $macro_area $core_area $::engine_utilization $::utilization_band]
  }

  item engine_macros_in_core {
    set all [macros]
    if {[llength $all] == 0} {
      error "no macros"
    }
    set outside {}
    foreach inst $all {
      set box [$inst getBBox]
      if {[$box xMin] < [$::core xMin] || [$box yMin] < [$::core yMin]
          || [$box xMax] > [$::core xMax] || [$box yMax] > [$::core yMax]} {
        lappend outside [plain [$inst getName]]
      }
    }
    verdict engine_macros_in_core [expr {[llength $outside] == 0}] \
      "[expr {[llength $all] - [llength $outside]}] of [llength $all] macros inside the core[expr {[llength $outside] ? ", outside: [join $outside {, }]" : ""}]"
  }

  # The halo is the one that the flow cuts rows and places taps around
  item engine_macro_halo {
    set halo [flow_setting $taps_script macro_halo]
    set grow [expr {round($halo * $::dbu)}]
    set zones {}
    foreach inst [macros] {
      set box [$inst getBBox]
      lappend zones [list [plain [$inst getName]] \
        [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    set intruders {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      foreach zone $zones {
        lassign $zone name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          lappend intruders "[plain [$inst getName]] by $name"
        }
      }
    }
    verdict engine_macro_halo [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells within the $halo um halo of [llength $zones] macros[expr {[llength $intruders] ? ": [join [lrange $intruders 0 5] {, }]" : ""}]"
  }

  item engine_macro_orientation {
    check_macro_orientation
  }

  item engine_pin_sides {
    check_pin_sides engine_pin_sides {
      west  {payload_*}
      east  {verdict_* hit_* alert_* table_*}
      north {scan_in*}
      south {scan_out*}
    }
  }

  item engine_pin_layers {
    check_pin_layers engine_pin_layers $::engine_top_layer
  }

  item engine_scan_cells {
    check_scan_cells
  }

  item engine_scan_enable {
    check_scan_enable
  }
}

# Edge of a macro that holds its signal pins, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list \
      west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side  west
    set least inf
    foreach {name gap} $gaps {
      if {$gap < $least} {
        set side  $name
        set least $gap
      }
    }
    lappend sides $side
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    error "[plain [$inst getName]] has signal pins on [llength $sides] edges"
  }
  return [lindex $sides 0]
}

# Nearest macro towards a side, among those that share part of the
# macro's height, as {inst gap}. Without one, the inst is empty and the
# gap runs to the core edge.
proc neighbour {inst side others} {
  set box     [$inst getBBox]
  set nearest {}
  if {$side eq "east"} {
    set least [expr {[$::core xMax] - [$box xMax]}]
  } else {
    set least [expr {[$box xMin] - [$::core xMin]}]
  }
  foreach other $others {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$gap < $least} {
      set least   $gap
      set nearest $other
    }
  }
  return [list $nearest $least]
}

# Macros stand in pairs whose pin edges face a channel. A macro in no
# facing pair has to face at least one channel width of free core, never
# the die edge closer than that, and must not stand next to another
# unpaired macro, since the two could have faced each other.
proc check_macro_orientation {} {
  set all [macros]
  if {[llength $all] == 0} {
    error "no macros"
  }
  set opposite {east west west east}
  foreach inst $all {
    set side($inst) [pin_side $inst]
    if {$side($inst) ni {east west}} {
      error "[plain [$inst getName]] has its pins on the $side($inst) edge"
    }
  }

  set channel [expr {round($::macro_channel_um * $::dbu)}]
  set faults  {}
  set pairs   {}
  set single  {}
  foreach inst $all {
    lassign [neighbour $inst $side($inst) $all] facing gap
    set paired($inst) [expr {$facing ne {} && $side($facing) eq [dict get $opposite $side($inst)]}]
    if {$paired($inst)} {
      lappend pairs [um $gap]
      if {$gap < $channel} {
        lappend faults [format "%s faces %s across %.3f um" \
          [plain [$inst getName]] [plain [$facing getName]] [um $gap]]
      }
    } else {
      set target [expr {$facing eq {} ? "the core edge" : "the back of [plain [$facing getName]]"}]
      lappend single [format "%s (%s, %.3f um to %s)" [plain [$inst getName]] $side($inst) [um $gap] $target]
      if {$gap < $channel} {
        lappend faults [format "%s faces %s across %.3f um" [plain [$inst getName]] $target [um $gap]]
      }
    }
  }

  foreach inst $all {
    if {$paired($inst)} {
      continue
    }
    foreach direction {east west} {
      set other [lindex [neighbour $inst $direction $all] 0]
      if {$other ne {} && !$paired($other) && [string compare [$inst getName] [$other getName]] < 0} {
        lappend faults "[plain [$inst getName]] and [plain [$other getName]] stand side by side, neither in a facing pair"
      }
    }
  }

  set figure "[expr {[llength $pairs] / 2}] facing pairs"
  if {[llength $pairs] > 0} {
    append figure [format ", channels %.3f to %.3f um" \
      [tcl::mathfunc::min {*}$pairs] [tcl::mathfunc::max {*}$pairs]]
  }
  if {[llength $single] > 0} {
    append figure ", unpaired: [join $single {, }]"
  }
  if {[llength $faults] > 0} {
    append figure "; faults: [join $faults {; }]"
  }
  verdict engine_macro_orientation [expr {[llength $faults] == 0}] $figure
}

# Flip-flops and latches of the kit, by cell name, clock gates apart
proc sequential {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc check_scan_cells {} {
  set total   0
  set scanned 0
  set kept    0
  set plain_cells {}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![sequential $master_name]} {
      continue
    }
    incr total
    if {[regexp {_sync\.stage[0-9]} [$inst getName]]} {
      incr kept
    } elseif {[string match SDFH* $master_name]} {
      incr scanned
    } else {
      lappend plain_cells "[plain [$inst getName]] ($master_name)"
    }
  }
  if {$total == 0} {
    error "no sequential cells"
  }
  set figure "$scanned of [expr {$total - $kept}] flip-flops are SDFH, $kept synchronizer stages"
  if {[llength $plain_cells] > 0} {
    append figure ", not scanned: [join [lrange $plain_cells 0 5] {, }]"
  }
  verdict engine_scan_cells [expr {[llength $plain_cells] == 0}] $figure
}

# Driver of a net, as an ITerm or a BTerm
proc net_driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return $term
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each SE pin must reach the scan_en port through buffers and inverter
# pairs only. Repair splits the fanout with both.
proc check_scan_enable {} {
  set port [$::block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "no scan_en port"
  }
  set count   0
  set deepest 0
  set faults  {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set iterm    [$inst findITerm SE]
    set net      [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set depth    0
    set inverted 0
    set reached  0
    while {$net ne "NULL" && $depth <= 64} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      if {$driver eq $port} {
        set reached 1
        break
      }
      if {[catch {$driver getInst} stage]} {
        break
      }
      set stage_master [[$stage getMaster] getName]
      if {[regexp {^(INV|CKINV)} $stage_master]} {
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^(BUF|HB)} $stage_master]} {
        break
      }
      set net [[$stage findITerm A] getNet]
      incr depth
    }
    if {$reached && !$inverted} {
      set deepest [expr {max($deepest, $depth)}]
    } else {
      lappend faults [plain [$inst getName]]
    }
  }
  if {$count == 0} {
    error "no scan flip-flops"
  }
  set figure "[expr {$count - [llength $faults]}] of $count SE pins on scan_en, through at most $deepest buffers and inverters"
  if {[llength $faults] > 0} {
    append figure ", not on scan_en: [join [lrange $faults 0 5] {, }]"
  }
  verdict engine_scan_enable [expr {[llength $faults] == 0}] $figure
}

# ----------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------

proc engines {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "rxe_engine"} {
      if {![regexp {(\d+)$} [$inst getName] -> lane]} {
        error "engine [$inst getName] has no lane number"
      }
      lappend found [list $lane $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no rxe_engine instances"
  }
  return [lsort -integer -index 0 $found]
}

proc check_cluster {} {
  set floorplan_script flow/rxe_cluster/floorplan.tcl

  item cluster_die_ratio {
    set width  [um [$::die dx]]
    set height [um [$::die dy]]
    set ratio  [expr {$height / $width}]
    verdict cluster_die_ratio [expr {$ratio >= $::cluster_ratio_low && $ratio <= $::cluster_ratio_high}] \
      [format "%.3f x %.3f um, height %.2f times the width, target about 1.6" $width $height $ratio]
  }

  item cluster_engine_stack {
    set faults {}
    set lanes  {}
    set previous {}
    foreach entry [engines] {
      lassign $entry lane inst
      set box [$inst getBBox]
      lappend lanes [format "%d at y %.3f" $lane [um [$box yMin]]]
      if {$previous ne {}} {
        set above [$previous getBBox]
        if {[$box yMax] > [$above yMin]} {
          lappend faults "engine $lane is not south of the engine before it"
        }
        if {[$box xMin] != [$above xMin]} {
          lappend faults "engine $lane is not in the column of the engine before it"
        }
      }
      set previous $inst
    }
    if {[lindex [engines] 0 0] != 0} {
      lappend faults "no engine 0"
    }
    set figure "[llength [engines]] engines, north to south: [join $lanes {, }] um"
    if {[llength $faults] > 0} {
      append figure "; [join $faults {; }]"
    }
    verdict cluster_engine_stack [expr {[llength $faults] == 0}] $figure
  }

  item cluster_engine_channels {
    set gaps {}
    set pass 1
    set previous {}
    foreach entry [engines] {
      set inst [lindex $entry 1]
      if {$previous ne {}} {
        set gap [um [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
        lappend gaps [format %.3f $gap]
        if {$gap < 0 || $gap > $::cluster_channel_max} {
          set pass 0
        }
      }
      set previous $inst
    }
    if {[llength $gaps] == 0} {
      error "fewer than two engines"
    }
    verdict cluster_engine_channels $pass "channels [join $gaps {, }] um, at most $::cluster_channel_max um"
  }

  item cluster_east_strip {
    set engine_east [tcl::mathfunc::max {*}[lmap entry [engines] {[[lindex $entry 1] getBBox] xMax}]]
    set strip [expr {[um [expr {[$::die xMax] - $engine_east}]] - $::strip_halo_um}]
    verdict cluster_east_strip [expr {$strip >= $::strip_width_um - $::snap_um}] \
      [format "%.3f um east of the engines and a %.1f um halo, target %.1f um" $strip $::strip_halo_um $::strip_width_um]
  }

  item cluster_strip_macros {
    set engine_east [tcl::mathfunc::max {*}[lmap entry [engines] {[[lindex $entry 1] getBBox] xMax}]]
    set strip_west [expr {$engine_east + round($::strip_halo_um * $::dbu)}]
    set count 0
    set outside {}
    foreach inst [macros] {
      if {[[$inst getMaster] getName] eq "rxe_engine"} {
        continue
      }
      incr count
      set box [$inst getBBox]
      if {[$box xMin] < $strip_west || [$box xMax] > [$::core xMax]
          || [$box yMin] < [$::core yMin] || [$box yMax] > [$::core yMax]} {
        lappend outside [plain [$inst getName]]
      }
    }
    if {$count == 0} {
      error "no top macros"
    }
    verdict cluster_strip_macros [expr {[llength $outside] == 0}] \
      [format "%d of %d top macros in the strip east of x %.3f um%s" [expr {$count - [llength $outside]}] \
        $count [um $strip_west] [expr {[llength $outside] ? ", outside: [join $outside {, }]" : ""}]]
  }

  item cluster_pin_sides {
    check_pin_sides cluster_pin_sides {
      west  {ingress*}
      east  {verdict*}
      north {reg_* clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode scan_in* scan_out*}
    }
  }

  item cluster_signal_layers {
    set flow_top [flow_signal_top $floorplan_script]
    if {[routing_level $flow_top] > [routing_level $::cluster_top_layer]} {
      verdict cluster_signal_layers 0 "flow routes signals up to $flow_top, limit $::cluster_top_layer"
    } else {
      check_pin_layers cluster_signal_layers $::cluster_top_layer ", flow signal layers up to $flow_top"
    }
  }
}

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

switch -- $level {
  engine  { check_engine }
  cluster { check_cluster }
  default {
    verdict ${level}_layout 0 "unknown level $level"
  }
}

finish
