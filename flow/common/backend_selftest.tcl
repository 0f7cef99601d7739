# ======================================================================
# backend_selftest.tcl
# Back-end checks made to fail on spoiled copies
# ======================================================================

# Runs on the final database. Every case spoils one thing in memory,
# runs the check that must catch it, and undoes the change. Nothing is
# saved.

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl
source $::env(FLOW_COMMON_DIR)/chains.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl

open_corners_stage {SS}

set block   [ord::get_db_block]
set report  $out_dir/selftest.rpt
set passed  0
set failed  0
set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]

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

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

expect_clean "chains as stitched" {check_chains 8 $synchronizers $report}

# The flop some 500 places down a chain
proc chain_flop {bit} {
  lassign [port_net "scan_in\[$bit\]"] port net
  for {set step 0} {$step < 500} {incr step} {
    lassign [lindex [scan_loads $net] 0] kind flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set flop [chain_flop 3]
set si   [$flop findITerm SI]
set link [$si getNet]
$si disconnect
expect_fault "chain cut" {chain 3: 0 scan loads} {check_chains 8 $synchronizers $report}

# The same SI on a QN of chain 5, which then forks
$si connect [[[chain_flop 5] findITerm QN] getNet]
expect_fault "chain forks" {chain 5: 2 scan loads} {check_chains 8 $synchronizers $report}
$si disconnect
$si connect $link

# Chains 0 and 1 swap their outputs
lassign [port_net "scan_out\[0\]"] out_zero zero_net
lassign [port_net "scan_out\[1\]"] out_one one_net
$out_zero disconnect
$out_one disconnect
$out_zero connect $one_net
$out_one connect $zero_net
expect_fault "outputs swapped" {ends on scan_out\[1\], not scan_out\[0\]} {check_chains 8 $synchronizers $report}
$out_zero disconnect
$out_one disconnect
$out_zero connect $zero_net
$out_one connect $one_net

expect_fault "chain through a synchronizer" {lies in a synchronizer} \
  {check_chains 8 [list [join [lrange [split [plain_name $flop] .] 0 end-1] .]] $report}

expect_clean "chains restored" {check_chains 8 $synchronizers $report}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

set skip {clk_core scan_en test_mode}
expect_clean "port buffers as placed" {check_input_buffers $skip $report}

# The logic behind the payload_valid buffer moved onto the port's net
set port_net [[$block findBTerm payload_valid] getNet]
set buffer   [[lindex [$port_net getITerms] 0] getInst]
set moved {}
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend moved [list $iterm [$iterm getNet]]
    $iterm disconnect
    $iterm connect $port_net
  }
}
expect_fault "port without a buffer" {payload_valid meets logic} {check_input_buffers $skip $report}
foreach pair $moved {
  lassign $pair iterm net
  $iterm disconnect
  $iterm connect $net
}
expect_clean "port buffers restored" {check_input_buffers $skip $report}

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

expect_clean "rows as filled" {check_rows_filled $report}

foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set filler $inst
    break
  }
}
set filler_master [$filler getMaster]
set filler_place  [$filler getLocation]
set filler_orient [$filler getOrient]
set filler_name   [$filler getName]
odb::dbInst_destroy $filler
expect_fault "filler taken out" {gap from} {check_rows_filled $report}
set filler [odb::dbInst_create $block $filler_master $filler_name]
$filler setOrient $filler_orient
$filler setLocation {*}$filler_place
$filler setPlacementStatus PLACED
expect_clean "rows restored" {check_rows_filled $report}

# ----------------------------------------------------------------------
# Route markers
# ----------------------------------------------------------------------

set markers $out_dir/markers.rpt
set channel [open $markers w]
puts $channel "violation type: Short"
puts $channel "    srcs: net1 net2"
puts $channel "    bbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M2"
close $channel
expect_fault "router marker" {marker: Short} {check_route_markers $markers}

file delete $markers
expect_fault "marker report missing" {no marker report} {check_route_markers $markers}

set channel [open $markers w]
close $channel
expect_clean "empty marker report" {check_route_markers $markers}

# ----------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------

read_constraints_on_tree $::env(FLOW_SDC)
set_kit_wire_rc
estimate_parasitics -placement
expect_clean "memory clocks as built" {check_memory_clocks 30 $report}

# One memory clock pin straight on the clock port, ahead of the tree
set memory [lindex [block_macros] 0]
set clock  [$memory findITerm clk]
set leaf   [$clock getNet]
$clock disconnect
$clock connect [[$block findBTerm clk_core] getNet]
estimate_parasitics -placement
expect_fault "memory clock off the tree" {from the registers' mean|not driven by a tree buffer} \
  {check_memory_clocks 30 $report}
$clock disconnect
$clock connect $leaf

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

puts "selftest: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
