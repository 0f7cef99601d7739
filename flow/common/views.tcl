# ======================================================================
# views.tcl
# Abstract and timing view of a placed block, one corner
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(FLOW_CORNER)

read_db $::env(FLOW_IN_DB)
read_kit_libs $corner

# The SDC is read with its port drivers off, because the model would
# count the driving cell into every arc.
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc
estimate_parasitics -placement

set library [string tolower ${design}_$corner]
write_timing_model -library_name $library -cell_name $design $out_dir/$library.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
