# ======================================================================
# macros.tcl
# Engine memories placed along the data flow
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl

open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Groups by instance path
# ----------------------------------------------------------------------

# Each group: name, path pattern, master, count. Members are ordered by
# their path, so lane 0 comes first.
set groups {
  signature  {\.u_signature\.u_macro$}  fakeram_256x64     4
  class      {\.u_bitmap\.u_macro$}     fakeram_256x64     4
  node       {\.u_node\.u_macro$}       fakeram_256x64     2
  action     {\.u_action\.u_macro$}     fakeram_256x64     1
  last_hit   {\.u_last_hit\.u_macro$}   fakeregfile_128x64 2
  history    {^u_history\.}             fakeregfile_128x64 1
}

set macros [block_macros]

set claimed {}
foreach {group pattern master count} $groups {
  set members {}
  foreach inst $macros {
    set path [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $path] && [[$inst getMaster] getName] eq $master} {
      lappend members [list $path $inst]
    }
  }
  if {[llength $members] != $count} {
    error "macros: group $group matches [llength $members] instances of $master, expected $count"
  }
  set members [lsort -dictionary -index 0 $members]
  set group_insts($group) {}
  foreach member $members {
    lappend group_insts($group) [lindex $member 1]
    lappend claimed [lindex $member 1]
  }
}

if {[llength [lsort -unique $claimed]] != [llength $macros]} {
  error "macros: [llength $macros] macros in the netlist, [llength [lsort -unique $claimed]] placed by group"
}

# ----------------------------------------------------------------------
# Rows of macros
# ----------------------------------------------------------------------

# Read data leaves each memory at the low end of its pin edge, so the
# south row is mirrored in y and both rows bring their read data to the
# logic strip between them. M4 tracks lie at 0.012 + n * 0.048 um and the
# first pin centre of both masters at 0.060 um, so a north macro sits on
# a multiple of 0.048 um and a mirrored south macro on an odd multiple of
# 0.024 um.
set ram_width      16.72
set ram_height     42.0
set regfile_width  8.36
set channel        8.0
set pair_gap       8.0
set core           [$block getCoreArea]
set core_bottom    [expr {[$core yMin] / double($dbu)}]
set core_top       [expr {[$core yMax] / double($dbu)}]
set north_y        [expr {floor(($core_top - $ram_height) / 0.048) * 0.048}]
set south_y        [expr {ceil(($core_bottom - 0.024) / 0.048) * 0.048 + 0.024}]

# Pairs face their pins into the channel between them: the west macro of a
# pair has its pins on the east edge, the east macro on the west edge.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc put_pair {west east x y row width} {
  set east_x [expr {$x + $width + $::channel}]
  if {$row eq "north"} {
    put $west $x $y MY
    put $east $east_x $y R0
  } else {
    put $west $x $y R180
    put $east $east_x $y MX
  }
  return [expr {$east_x + $width}]
}

# Detection, west: signature tables above their lane's class bitmap, with
# hash, compare and checker logic in the strip between the rows
set detection_x 10.8
set x $detection_x
foreach {west east} $group_insts(signature) {
  set x [expr {[put_pair $west $east $x $north_y north $ram_width] + $pair_gap}]
}
set x $detection_x
foreach {west east} $group_insts(class) {
  set x [expr {[put_pair $west $east $x $south_y south $ram_width] + $pair_gap}]
}

# Correlation, east: node records over the last-hit files, rule actions
# and history beside them. The event queue fills the gap in between.
# The group keeps about 96 um from the east die edge, where the verdict
# and table ports are. Its position moves in steps of 0.432 um, the
# common pitch of the sites and the M3 and M5 tracks, from 140.0 um,
# where every pin of the last-hit files was reached without a marker.
# At 163.2 um the router left end-of-line spacing markers at their pins.
set die_east      [expr {[[$block getDieArea] xMax] / double($dbu)}]
set correlation_x [expr {140.0 + round(($die_east - 96.0 - 140.0) / 0.432) * 0.432}]
set x [put_pair {*}$group_insts(node) $correlation_x $north_y north $ram_width]
put [lindex $group_insts(action) 0] [expr {$x + $pair_gap}] $north_y MY

set x [put_pair {*}$group_insts(last_hit) $correlation_x $south_y south $regfile_width]
put [lindex $group_insts(history) 0] [expr {$x + $pair_gap}] $south_y MX

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

report_macros $out_dir/macros.rpt
check_macros  $out_dir/macros.rpt

save_stage
