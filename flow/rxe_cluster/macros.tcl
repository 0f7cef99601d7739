# ======================================================================
# macros.tcl
# Engine rows and the strip's memories
# ======================================================================

set block [ord::get_db_block]

# Macro origins sit on the 48 nm pitch of M4 and M5, so the engines'
# edge pins and the memories' pins fall on the top's tracks.
set macro_pitch 0.048

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_near {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc insts_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------

# Engine n takes row n counted from the north. Rows step by the engine
# height and one channel from the south row, rounded to the M4 pitch, so
# that a channel is within 24 nm of its nominal width.
set engine_x [expr {ceil($west_margin / $macro_pitch - 1e-6) * $macro_pitch}]
set south_y  [snap_near $south_margin $macro_pitch]
set engine_y [dict create]

foreach inst [insts_of $block rxe_engine] {
  if {![regexp {u_engine(\d+)$} [$inst getName] -> lane]} {
    error "engine instance [$inst getName] has no lane number"
  }
  set row [expr {$engine_count - 1 - $lane}]
  set y [expr {$south_y + [snap_near [expr {$row * ($engine_height + $channel)}] $macro_pitch]}]
  place_fixed $inst $engine_x $y R0
  dict set engine_y $lane $y
}
if {[dict size $engine_y] != $engine_count} {
  error "found [dict size $engine_y] engines, expected $engine_count"
}

set strip_x [expr {$engine_x + $engine_width + $east_halo}]

# ----------------------------------------------------------------------
# Strip memories
# ----------------------------------------------------------------------

set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]

# The memories stand against the east edge in R0, so their west-edge
# pins face the strip logic. Each hit counter file sits at the south
# end of its engine, and the alert log at the north end of engine 0.
# The rest of each engine's span is left for its verdict pins.
# The register files' pins stand 144 nm apart. On the M5 tracks, the
# router reached them from above and left about 1,200 markers at their
# edges, so each file is set half an M5 pitch east, as its pins lie in
# the engine. The M4 tracks that the pins use are not moved.
set pin_offset [expr {$macro_pitch / 2}]
foreach inst [insts_of $block fakeregfile_128x64] {
  if {![regexp {u_hit_counters\D*(\d+)} [$inst getName] -> lane]} {
    error "register file [$inst getName] is not a hit counter bank"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {[snap_down [expr {$core_east - $width - $pin_offset}] $macro_pitch] + $pin_offset}]
  place_fixed $inst $x [dict get $engine_y $lane] R0
}

set log_insts [insts_of $block fakeram_256x64]
if {[llength $log_insts] != 1} {
  error "expected one alert log memory, found [llength $log_insts]"
}
set log_inst   [lindex $log_insts 0]
set log_master [$log_inst getMaster]
set log_width  [ord::dbu_to_microns [$log_master getWidth]]
set log_height [ord::dbu_to_microns [$log_master getHeight]]
set x [snap_down [expr {$core_east - $log_width}] $macro_pitch]
set y [snap_down [expr {[dict get $engine_y 0] + $engine_height - $log_height}] $macro_pitch]
place_fixed $log_inst $x $y R0
