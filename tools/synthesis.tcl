# ======================================================================
# synthesis.tcl
# Synthesis of one level at the slow corner
# ======================================================================

# Arguments: top, file list, SDC, folder of files that the SDC sources,
# output folder, platform folder, threads, then the slow Liberty views of
# any hardened blocks that the level instantiates
lassign $argv top file_list sdc_file sdc_dir out_dir platform_dir threads
set block_libs [lrange $argv 7 end]

source [file join [file dirname [info script]] design_inputs.tcl]

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# A hardened block enters as a black box with the timing arcs of its view
read_slow_libraries $platform_dir $block_libs

# Scan flip-flops come in after the floorplan. Flip-flops with a Q output
# are barred because the scan twin has QN only.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4_*
  DFFLQx4_*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_rtl -top $top {*}[read_source_list $file_list]

# The event queue is a register array of some 6,200 bits by design
set_memory_limit 8192

# Registers as written, none held inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $sdc_dir $sdc_file

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort high

report_results
report_cell_usage
report_checks -path_count 5 -digits 1

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
