# ======================================================================
# flat_model.tcl
# Timing view of a level from flat timing, one corner
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl

set corner $::env(FLOW_CORNER)

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

read_kit_lefs
read_kit_libs $corner

# SLVT cells of an ECO
if {$::env(FLOW_SLVT)} {
  set lib_dir $platform_dir/lib/NLDM
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach family {INVBUF_SLVT_%s_nldm_220122.lib.gz SIMPLE_SLVT_%s_nldm_211120.lib.gz
                  AO_SLVT_%s_nldm_211120.lib.gz OA_SLVT_%s_nldm_211120.lib.gz SEQ_SLVT_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $corner]
  }
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

# Hardened blocks go in by netlist and parasitics, not by their own
# timing views. A view of a view adds the block view's error at every
# port whose paths end inside a block.
foreach {module netlist spef} $::env(FLOW_BLOCKS) {
  read_verilog $netlist
}
read_verilog $::env(FLOW_NETLIST)
link_design -hier $design

read_spef $::env(FLOW_SPEF)

# Copies by the netlist text, since linking gives each copy a module
# name of its own
set channel [open $::env(FLOW_NETLIST)]
set text [read $channel]
close $channel
foreach {module netlist spef} $::env(FLOW_BLOCKS) {
  set copies [lmap {line name} [regexp -all -line -inline "^\\s*$module\\s+(\\S+)\\s*\\(" $text] { set name }]
  if {![llength $copies]} {
    error "flat model: no copy of $module in $::env(FLOW_NETLIST)"
  }
  foreach copy $copies {
    read_spef -path $copy $spef
  }
}

# Every driver with a load must have parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "flat model: report_parasitic_annotation printed no count"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
if {$unannotated} {
  error "flat model: $unannotated loaded drivers have no parasitics"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Port drivers are left out while the SDC is read, because the model
# would count the driving cell into every arc. Its tables take the slew
# at each pin from the session that reads it.
rename ::set_driving_cell ::flat_model_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::muted_drivers
}
set ::muted_drivers 0

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# The netlist has no supply ports. Those of the level's abstract become
# the model's pg_pins, as in a view written from the layout.
set channel [open $::env(FLOW_LEF)]
set lef [read $channel]
close $channel
set supplies [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (POWER|GROUND) ;} $lef]
if {![llength $supplies]} {
  error "flat model: $::env(FLOW_LEF) has no supply pin"
}
set block [ord::get_db_block]
foreach {match name use} $supplies {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $use
  set term [odb::dbBTerm_create $net $name]
  $term setSigType $use
  $term setIoType INOUT
}

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

set library [string tolower ${design}_$corner]
write_timing_model -library_name $library -cell_name $design $out_dir/$library.lib
puts "flat model: $library from [expr {[llength $::env(FLOW_BLOCKS)] / 3}] block netlists,\
  $::muted_drivers set_driving_cell commands left out"
