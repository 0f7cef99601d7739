# ======================================================================
# pins.tcl
# Engine ports on the edges the cluster expects
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl

open_stage

set block [ord::get_db_block]

proc ports_named {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------

# Payload from the west pins. Results, table writes and the reset come
# from or go to the cluster's east strip, where the top's logic and its
# reset synchronizer sit. Scan chains pass between stacked engines.
set edges {
  left   {payload_*}
  right  {verdict_* hit_* alert_* table_* rst_core_n}
  top    {scan_in* scan_en test_mode clk_core}
  bottom {scan_out*}
}

set west  [ports_named {payload_*}]
set east  [ports_named {verdict_* hit_* alert_* table_* rst_core_n}]
set north [ports_named {scan_in* scan_en test_mode}]
set south [ports_named {scan_out*}]

# The clock enters the north edge at 114 to 122 um, west of its middle, in
# the gap between the detection and correlation macros of the north row,
# so that its root drops into the logic strip without crossing a memory.
set clock [ports_named {clk_core}]

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $clock -region top:114-122

# Each scan_out bit is the mirror of its scan_in bit on the south edge, so
# that in the stacked cluster a chain crosses the channel to the next
# engine without a jog. A mirrored pin takes no region of its own.
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -mirrored_pins $pairs

set listed [llength [concat $west $east $north $south $clock]]
if {$listed != [llength [$block getBTerms]]} {
  error "pins: $listed of [llength [$block getBTerms]] ports have an edge"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

check_port_edges $edges $out_dir/pins.rpt

save_stage
