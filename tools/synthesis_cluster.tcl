# ======================================================================
# synthesis_cluster.tcl
# Cluster synthesis with the engine as a black box
# ======================================================================

# Arguments: those of synthesis.tcl (top, file list, SDC, folder of files
# that the SDC sources, output folder, platform folder, threads), then the
# engine's slow Liberty view
lassign $argv top file_list sdc_file sdc_dir out_dir platform_dir threads engine_lib

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macro views last, because the first library sets the time unit. The
# engine enters by its slow view, with its timing arcs.
set macro_libs [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_128x64.lib \
  $engine_lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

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

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_channel

read_rtl -top $top {*}$sources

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
