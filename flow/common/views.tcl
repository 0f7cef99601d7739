# ======================================================================
# views.tcl
# Abstract and timing view of a block, one corner
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_BACKEND_HOOKS)

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(FLOW_CORNER)

read_db $::env(FLOW_IN_DB)
read_kit_libs $corner

# A routed block has its tree, so port delays count from the mean clock
# arrival and the wires are extracted
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}

# The SDC is read with its port drivers off, because the model would
# count the driving cell into every arc.
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc
plain_timing

if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set library [string tolower ${design}_$corner]
write_timing_model -library_name $library -cell_name $design $out_dir/$library.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
