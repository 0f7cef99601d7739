# ======================================================================
# selftest.tcl
# Each stage check made to fail on a spoiled copy
# ======================================================================

# Runs on a placed database. Every case spoils one thing in memory, runs
# the check that must catch it, and undoes the change. Nothing is saved.

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl

open_stage

set block  [ord::get_db_block]
set passed 0
set failed 0

# The check must fail, and one of its faults must name the spoiled thing
proc expect_fault {name pattern script} {
  set ::last_faults {}
  if {[catch {uplevel 1 $script} message] &&
      [lsearch -regexp $::last_faults $pattern] >= 0} {
    puts "selftest: $name caught ([lindex $::last_faults [lsearch -regexp $::last_faults $pattern]])"
    incr ::passed
  } else {
    puts "selftest: $name MISSED ($message)"
    incr ::failed
  }
}

proc expect_clean {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "selftest: $name FAILED on the good database ($message)"
    incr ::failed
  } else {
    puts "selftest: $name clean"
    incr ::passed
  }
}

# Two macros of one row, so that a move along x keeps pins on tracks
set macros [block_macros]
set first  [lindex $macros 0]
foreach inst [lrange $macros 1 end] {
  if {[[$inst getBBox] yMin] == [[$first getBBox] yMin]} {
    set second $inst
    break
  }
}
set report $out_dir/selftest.rpt

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

expect_clean "macros as placed" {check_macros $report}

# A fixed macro cannot move, so each case frees it, moves it and fixes it
# again, and only the spoiled property differs
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set origin [$second getLocation]
move_macro $second [expr {[lindex [$first getLocation] 0] + 2000}] [lindex $origin 1]
expect_fault "overlapping macros" {overlaps} {check_macros $report}
move_macro $second {*}$origin

# Half an M4 pitch up puts every pin between two tracks
move_macro $second [lindex $origin 0] [expr {[lindex $origin 1] + 24}]
expect_fault "macro pins off the tracks" {off the M4 tracks} {check_macros $report}
move_macro $second {*}$origin

move_macro $second -4000 [lindex $origin 1]
expect_fault "macro outside the core" {outside the core} {check_macros $report}
move_macro $second {*}$origin

$second setPlacementStatus PLACED
expect_fault "macro not fixed" {is not fixed} {check_macros $report}
$second setPlacementStatus FIRM

expect_clean "macros restored" {check_macros $report}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

expect_clean "supply pins as connected" {check_supply_pins $report}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    set cell $inst
    break
  }
}
set supply [[$cell findITerm VDD] getNet]
[$cell findITerm VDD] disconnect
expect_fault "cell supply pin open" "/VDD is unconnected" {check_supply_pins $report}
[$cell findITerm VDD] connect $supply

set supply [[$first findITerm VSS] getNet]
[$first findITerm VSS] disconnect
expect_fault "macro supply pin open" "u_macro/VSS is unconnected" {check_supply_pins $report}
[$first findITerm VSS] connect $supply

expect_clean "supply pins restored" {check_supply_pins $report}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

expect_clean "taps as placed" {check_taps TAPCELL_ASAP7_75t_R $report}

# Taking every tap out of the middle rows leaves them beyond reach
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" &&
      abs([$box yMin] - $middle) < 2000} {
    incr removed
    odb::dbInst_destroy $inst
  }
}
expect_fault "$removed taps missing" {tap} {check_taps TAPCELL_ASAP7_75t_R $report}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set edges {
  left   {payload_*}
  right  {verdict_* hit_* alert_* table_* rst_core_n}
  top    {scan_in* scan_en test_mode clk_core}
  bottom {scan_out*}
}
expect_clean "ports on their edge" {check_port_edges $edges $report}

# The west port moved to the east edge at the same height
set pin    [lindex [[$block findBTerm payload_valid] getBPins] 0]
set shape  [lindex [$pin getBoxes] 0]
set layer  [$shape getTechLayer]
set width  [expr {[$shape xMax] - [$shape xMin]}]
set bottom [$shape yMin]
set top    [$shape yMax]
set east   [[$block getDieArea] xMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {$east - $width}] $bottom $east $top
expect_fault "port on the wrong edge" {payload_valid lies on right} \
  {check_port_edges $edges $report}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

expect_clean "scan flip-flops as swapped" {check_scan {} $report}

# A group of scan flip-flops taken for a synchronizer
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string first . [plain_name $inst]] > 0} {
    set flop $inst
    break
  }
}
set group [join [lrange [split [plain_name $flop] .] 0 end-1] .]
expect_fault "scan flip-flop in a synchronizer" {inside synchronizer} \
  {check_scan [list $group] $report}

expect_fault "synchronizer without a register" {u_missing_sync has no register} \
  {check_scan {u_missing_sync} $report}

set enable [[$flop findITerm SE] getNet]
[$flop findITerm SE] disconnect
expect_fault "scan enable open" {/SE is not fed from scan_en} {check_scan {} $report}
[$flop findITerm SE] connect $enable

set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] selftest_plain]
expect_fault "plain flip-flop left" {selftest_plain .* is not a scan flip-flop} {check_scan {} $report}
odb::dbInst_destroy $plain

expect_clean "scan flip-flops restored" {check_scan {} $report}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc $::env(FLOW_SDC)
set_kit_wire_rc
expect_clean "constraints as written" {check_constraints $report}

unset_output_delay -clock clk_core [get_ports verdict_valid]
expect_fault "output without a delay" {unconstrained endpoint} {check_constraints $report}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

puts "selftest: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
