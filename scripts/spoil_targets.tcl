# ======================================================================
# spoil_targets.tcl
# Engine DEF copy with a pin and a macro misplaced
# ======================================================================

set platform_dir $::env(TARGETS_PLATFORM_DIR)
set lef_dir      $platform_dir/lef

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(SPOIL_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Payload pin on the east edge
# ----------------------------------------------------------------------

set term [$block findBTerm payload_valid]
if {$term eq "NULL" || [llength [$term getBPins]] != 1} {
  error "spoil: payload_valid has no single pin"
}
set pin   [lindex [$term getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y1    [$box yMin]
set y2    [$box yMax]
odb::dbBPin_destroy $pin

set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2
$pin setPlacementStatus PLACED

# ----------------------------------------------------------------------
# Lane 0 signature table turned to R0
# ----------------------------------------------------------------------

# Its pins then face the west die edge, and lane 1 faces its back
set turned {}
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "u_strings.g_lane\[0\].u_signature.u_macro"} {
    set turned $inst
  }
}
if {$turned eq {} || [$turned getOrient] eq "R0"} {
  error "spoil: no lane 0 signature table to turn"
}
$turned setPlacementStatus PLACED
$turned setLocationOrient R0
$turned setPlacementStatus FIRM

write_def $::env(SPOIL_OUT)
puts "spoil: payload_valid moved to the east edge, lane 0 signature table turned to R0"
