# ======================================================================
# flat_timing.tcl
# Flat cluster timing with the engines' own netlists
# ======================================================================

# Without FLAT_MODE and FLAT_CORNER the script runs itself once for each
# mode and corner, since one corner is loaded per session, and prints
# the verdict over all of them.

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$fallback ne ""} { return $fallback }
  puts "FAIL flat_timing  $name is not set"
  exit 1
}

set script  [file normalize [info script]]
set out_dir [file normalize [setting FLAT_OUT_DIR]]
set threads [setting FLAT_THREADS 4]
file mkdir $out_dir

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

if {![info exists ::env(FLAT_MODE)] || ![info exists ::env(FLAT_CORNER)]} {
  set sessions {func SS shift SS func FF shift FF}
  set failed 0
  set rows {}
  set verdicts {}
  foreach {mode corner} $sessions {
    set ::env(FLAT_MODE)   $mode
    set ::env(FLAT_CORNER) $corner
    set log $out_dir/${mode}_$corner.log
    set status [catch {
      exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script > $log 2>@1
    } message]
    set result ""
    if {[file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[string match "RESULT *" $line]} { set result $line }
        if {[regexp {^(PASS|FAIL) flat_timing } $line]} { lappend verdicts "  $line" }
      }
      close $channel
    }
    if {$status || $result eq "" || [lindex $result 3] ne "PASS"} { incr failed }
    if {$result eq ""} {
      lappend rows [list $mode $corner FAIL - - - - - -]
      lappend verdicts "  FAIL flat_timing  $mode/$corner: no result, see $log"
    } else {
      lappend rows [lrange $result 1 end]
    }
  }

  puts [format "%-6s %-6s %-7s %10s %10s %10s %10s %12s %12s" \
    mode corner verdict setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold]
  foreach row $rows {
    puts [format "%-6s %-6s %-7s %10s %10s %10s %10s %12s %12s" {*}$row]
  }
  foreach verdict $verdicts { puts $verdict }

  # Worst of each column over the sessions that gave it
  set worst {}
  foreach row $rows {
    foreach column {setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold} value [lrange $row 3 end] {
      if {![string is double -strict $value]} continue
      if {![dict exists $worst $column] || $value < [dict get $worst $column]} { dict set worst $column $value }
    }
  }
  set figures {}
  foreach column {setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold} {
    lappend figures "$column [expr {[dict exists $worst $column] ? [dict get $worst $column] : {none}}]"
  }
  set figures "[join $figures {, }] ps over [expr {[llength $sessions] / 2}] sessions"

  if {$failed} {
    puts "FAIL flat_timing  $failed sessions failed, $figures, logs in $out_dir"
    exit 1
  }
  puts "PASS flat_timing  every slack >= 0, $figures, logs in $out_dir"
  exit 0
}

# ----------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  puts "FAIL flat_timing  mode '$mode' or corner '$corner' unknown"
  exit 1
}
set_thread_count $threads

# Any error from here on ends the session with a FAIL line
proc give_up {message} {
  puts "RESULT $::mode $::corner FAIL - - - - - -"
  puts "FAIL flat_timing  $::mode/$::corner: $message"
  exit 1
}

set platform_dir   [setting FLAT_PLATFORM_DIR]
set top_netlist    [setting FLAT_TOP_NETLIST]
set top_spef       [setting FLAT_TOP_SPEF_DIR]/$corner.spef
set engine_netlist [setting FLAT_ENGINE_NETLIST]
set engine_spef    [setting FLAT_ENGINE_SPEF_DIR]/$corner.spef
set engine_module  [setting FLAT_ENGINE_MODULE rxe_engine]
set top_module     [setting FLAT_TOP_MODULE rxe_cluster]
set sdc_files      [lmap file [setting FLAT_SDC] { file normalize $file }]
set path_count     [setting FLAT_PATHS 10]
set session_dir    $out_dir/${mode}_$corner
file mkdir $session_dir

foreach file [list $top_netlist $top_spef $engine_netlist $engine_spef {*}$sdc_files] {
  if {![file readable $file]} { give_up "missing input $file" }
}

# ----------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------

# Every Vt is read, so that a netlist with SLVT cells links too
if {[catch {
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform_dir/lef/$lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set views [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]
      if {![llength $views]} { error "no $family $vt $corner Liberty in $platform_dir" }
      read_liberty [lindex [lsort $views] 0]
    }
  }

  # The memories have a typical view only
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

  # The engine is read as a netlist, never as its abstract or timing view
  read_verilog $engine_netlist
  read_verilog $top_netlist
  link_design -hier $top_module
} message]} { give_up "reading the design: $message" }

# Engine copies are taken from the netlist text, because a hierarchical
# wildcard search in the router returns only the first copy.
set channel [open $top_netlist]
set engines [lsort [lmap {line name} [regexp -all -line -inline "^\\s*$engine_module\\s+(\\S+)\\s*\\(" [read $channel]] { set name }]]
close $channel
if {![llength $engines]} { give_up "no instance of $engine_module in $top_netlist" }

# Linking uniquifies the copies after the first as rxe_engine_<instance>
foreach engine $engines {
  set cell [get_cells $engine]
  if {![get_property $cell is_hierarchical] || ![string match $engine_module* [get_property $cell ref_name]]} {
    give_up "$engine is not linked as a copy of $engine_module"
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {[catch {
  read_spef $top_spef
  foreach engine $engines { read_spef -path $engine $engine_spef }
} message]} { give_up "reading parasitics: $message" }

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The port budgets in the SDC count from the mean clock arrival of the
# built tree, which the sourced sdc.tcl finds only with this flag set.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

foreach file $sdc_files {
  if {[catch { source $file } message]} { give_up "reading $file: $message" }
}

foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {![llength [all_clocks]]} { give_up "the SDC creates no clock" }

# ----------------------------------------------------------------------
# Soundness of the session
# ----------------------------------------------------------------------

# A register without a clock or a net without parasitics would make the
# slack look better than it is, so either fails the session.
sta::with_output_to_variable unclocked_text { check_setup -verbose -no_clock }
set unclocked [expr {[string trim $unclocked_text] ne ""}]

# Outputs that drive no load (spare adder carries, unused memory bits)
# have no wire, so only drivers with a load count.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  give_up "report_parasitic_annotation printed no count"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { give_up "unannotated driver $name not found in the design" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} { lappend unannotated $name }
}

set channel [open $session_dir/soundness.rpt w]
puts $channel $unclocked_text
puts $channel $annotation
puts $channel "Loaded drivers without parasitics: [llength $unannotated]"
foreach name $unannotated { puts $channel "  $name" }
close $channel

if {$unclocked} { give_up "registers without a clock, see $session_dir/soundness.rpt" }
if {[llength $unannotated]} {
  give_up "[llength $unannotated] drivers with loads have no parasitics, see $session_dir/soundness.rpt"
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

# Setup is judged at SS alone, hold at both corners
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set hold_wns [format %.1f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
if {$corner eq "SS"} {
  set setup_wns [format %.1f [worst_slack -max]]
  set setup_tns [format %.1f [total_negative_slack -max]]
} else {
  set setup_wns -
  set setup_tns -
}

report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $session_dir/hold.rpt
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $session_dir/setup.rpt
}

# ----------------------------------------------------------------------
# Paths across an engine boundary
# ----------------------------------------------------------------------

# Every path through a port of an engine crosses its boundary
set boundary [get_pins [lmap engine $engines { string cat $engine /* }]]
if {![llength $boundary]} { give_up "the engines show no port pins, so the netlists were linked flat" }

set checks {min}
if {$corner eq "SS"} { set checks {max min} }
set cross_setup -
set cross_hold  -
set channel [open $session_dir/crossing.rpt w]
puts $channel [format "%-5s %9s  %-60s %s" check slack startpoint endpoint]
foreach check $checks {
  set ends [find_timing_paths -path_delay $check -through $boundary \
              -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { give_up "no $check path crosses an engine boundary" }
  foreach end $ends {
    set start [get_full_name [[[$end path] start_path] pin]]
    puts $channel [format "%-5s %9s  %-60s %s" $check [ps [$end slack]] $start [get_full_name [$end pin]]]
  }
  set worst [ps [[lindex $ends 0] slack]]
  if {$check eq "max"} { set cross_setup $worst } else { set cross_hold $worst }
}
close $channel

report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1 \
  >> $session_dir/hold.rpt
if {$corner eq "SS"} {
  report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 1 \
    >> $session_dir/setup.rpt
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set slacks [list $hold_wns $cross_hold]
if {$corner eq "SS"} { lappend slacks $setup_wns $cross_setup }
set verdict PASS
foreach slack $slacks { if {$slack < 0} { set verdict FAIL } }

set figures "setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns, across engines setup $cross_setup hold $cross_hold ps"
puts "RESULT $mode $corner $verdict $setup_wns $setup_tns $hold_wns $hold_tns $cross_setup $cross_hold"
puts "$verdict flat_timing  $mode/$corner: $figures, [llength $engines] engines"
exit [expr {$verdict ne "PASS"}]
