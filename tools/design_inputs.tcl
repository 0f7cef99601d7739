# ======================================================================
# design_inputs.tcl
# Liberty views and source list for gatesyn runs
# ======================================================================

# LVT and RVT only, so that SLVT is left for timing repair after layout.
# Memory and block views come last, because the first library sets the
# time unit.
proc read_slow_libraries {platform_dir block_libs} {
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }

  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  foreach lib $block_libs {
    read_liberty $lib
  }
}

# Sources one a line, blank lines and # comments skipped
proc read_source_list {file_list} {
  set sources {}
  set channel [open $file_list r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend sources $line
    }
  }
  close $channel
  return $sources
}
