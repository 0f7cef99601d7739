# ======================================================================
# pins.tcl
# Cluster ports lined up with the engine lanes
# ======================================================================

set block [ord::get_db_block]

proc engine_inst {block lane} {
  set inst [$block findInst u_engine$lane]
  if {$inst eq "NULL"} {
    error "no engine u_engine$lane"
  }
  return $inst
}

# Edge of the instance that a pin lies on, and the pin's centre.
proc pin_edge {iterm} {
  set pin  [$iterm getBBox]
  set box  [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set edge west
  set least inf
  foreach {name gap} $gaps {
    if {$gap < $least} {
      set edge $name
      set least $gap
    }
  }
  return [list $edge [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc port_term {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  return $term
}

# Engine pins with a name prefix, as {port y} pairs sorted by y.
proc lane_pins {block lane prefix port_prefix} {
  set pins {}
  foreach iterm [[engine_inst $block $lane] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string first $prefix $name] != 0} {
      continue
    }
    set port $port_prefix[string range $name [string length $prefix] end]
    port_term $block $port
    lassign [pin_edge $iterm] edge x y
    lappend pins [list $port $y]
  }
  return [lsort -real -index 1 $pins]
}

# ----------------------------------------------------------------------
# West edge, ingress lanes
# ----------------------------------------------------------------------

# Each ingress pin faces the engine pin that it feeds, so every lane
# runs straight across the west margin.
for {set lane 0} {$lane < $engine_count} {incr lane} {
  foreach pin [lane_pins $block $lane payload_ ingress${lane}_] {
    lassign $pin port y
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------
# East edge, verdict lanes
# ----------------------------------------------------------------------

# Verdict pins keep the order of the engine's verdict pins, inside the
# part of the engine's span that no strip memory covers.
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rxe_engine"} {
    set box [$inst getBBox]
    lappend memory_boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}

set pin_clearance 1.0
for {set lane 0} {$lane < $engine_count} {incr lane} {
  set box [[engine_inst $block $lane] getBBox]
  set free [list [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]]
  foreach memory $memory_boxes {
    lassign $memory low high
    set low  [expr {$low - $pin_clearance}]
    set high [expr {$high + $pin_clearance}]
    set next {}
    foreach span $free {
      lassign $span a b
      if {$high <= $a || $low >= $b} {
        lappend next $span
        continue
      }
      if {$low > $a} { lappend next [list $a $low] }
      if {$high < $b} { lappend next [list $high $b] }
    }
    set free $next
  }
  set band {0 0}
  foreach span $free {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $band 1] - [lindex $band 0]} {
      set band $span
    }
  }
  lassign $band band_low band_high

  set pins [lane_pins $block $lane verdict_ verdict${lane}_]
  set first [lindex $pins 0 1]
  set last  [lindex $pins end 1]
  if {$last - $first <= $band_high - $band_low} {
    set shift 0.0
    if {$first < $band_low} { set shift [expr {$band_low - $first}] }
    if {$last + $shift > $band_high} { set shift [expr {$band_high - $last}] }
    foreach pin $pins {
      lassign $pin port y
      place_pin -pin_name $port -layer M4 -location [list $die_width [expr {$y + $shift}]] \
        -force_to_die_boundary
    }
  } else {
    set step [expr {($band_high - $band_low) / ([llength $pins] - 1)}]
    set y $band_low
    foreach pin $pins {
      place_pin -pin_name [lindex $pin 0] -layer M4 -location [list $die_width $y] \
        -force_to_die_boundary
      set y [expr {$y + $step}]
    }
  }
}

# ----------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------

# Scan and test inputs that enter engine 0 from the north stand over
# their engine pins. All other north ports form one row over the strip.
set placed {}
foreach iterm [[engine_inst $block 0] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![regexp {^(scan_in\[\d+\]|scan_en|test_mode|clk_core)$} $name]} {
    continue
  }
  lassign [pin_edge $iterm] edge x y
  if {$edge ne "north"} {
    continue
  }
  port_term $block $name
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  lappend placed $name
}

set strip_ports {}
foreach pattern {clk_core rst_core_n clk_reg rst_reg_n scan_en test_mode
                 reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
                 scan_in* scan_out*} {
  set names {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && $name ni $placed && $name ni $strip_ports} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    lappend strip_ports $name
  }
}

set row_low  [expr {$strip_x + 1.0}]
set row_high [expr {$die_width - 1.0}]
set step [expr {floor(($row_high - $row_low) / ([llength $strip_ports] - 1) / 0.048) * 0.048}]
set x $row_low
foreach name $strip_ports {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------

set loose {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    lappend loose [$term getName]
  }
}
if {[llength $loose] > 0} {
  error "ports without a pin: $loose"
}
