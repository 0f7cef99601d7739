# ======================================================================
# clock_tree_check.tcl
# Clock insertion and skew across the engine boundary
# ======================================================================

# The bar is the one that sign-off holds each level to ('signoff help
# timing', clocks): registers on port paths within 5% of the period or
# 30 ps of their mean on ASAP7, read here as the larger of the two. The
# specification sets no skew limit. Here it is applied across the levels,
# to the top's registers at the engine ports together with the engines'
# boundary registers, which sign-off never sees in one session.

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$fallback ne ""} { return $fallback }
  puts "FAIL clock_tree  $name is not set"
  exit 1
}

set script  [file normalize [info script]]
set out_dir [file normalize [setting CLOCK_OUT_DIR]]
set threads [setting FLAT_THREADS 4]
set mode    [setting CLOCK_MODE func]
file mkdir $out_dir

set bar_share 0.05
set bar_floor 30.0

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  set lines {}
  set verdicts {}
  foreach corner {SS FF} {
    set ::env(CLOCK_CORNER) $corner
    set log $out_dir/$corner.log
    set status [catch {
      exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script > $log 2>@1
    } message]
    set verdict ""
    if {[file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp {^(PASS|FAIL) clock_tree } $line]} { set verdict $line }
      }
      close $channel
    }
    set table $out_dir/${mode}_$corner/latency.rpt
    if {[file exists $table]} {
      set channel [open $table]
      lappend lines {*}[split [string trimright [read $channel]] \n]
      close $channel
    }
    if {$status || ![string match "PASS *" $verdict]} { incr failed }
    if {$verdict eq ""} { set verdict "FAIL clock_tree  $corner: no result, see $log" }
    lappend verdicts $verdict
  }

  foreach line $lines { puts $line }
  set figures [lmap verdict $verdicts { lindex [split $verdict :] 1 }]
  if {$failed} {
    puts "FAIL clock_tree  $failed of 2 corners failed:[join $figures {;}], logs in $out_dir"
    exit 1
  }
  puts "PASS clock_tree  both corners within the bar:[join $figures {;}], logs in $out_dir"
  exit 0
}

# ----------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  puts "FAIL clock_tree  mode '$mode' or corner '$corner' unknown"
  exit 1
}
set_thread_count $threads

# Any error from here on ends the session with a FAIL line
proc give_up {message} {
  puts "FAIL clock_tree  $::mode/$::corner: $message"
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
set session_dir    $out_dir/${mode}_$corner
file mkdir $session_dir

foreach file [list $top_netlist $top_spef $engine_netlist $engine_spef {*}$sdc_files] {
  if {![file readable $file]} { give_up "missing input $file" }
}

# ----------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------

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
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

  read_verilog $engine_netlist
  read_verilog $top_netlist
  link_design -hier $top_module
} message]} { give_up "reading the design: $message" }

# Copies come from the netlist text, since the router's wildcard search
# returns only the first copy of a module.
set channel [open $top_netlist]
set engines [lsort [lmap {line name} [regexp -all -line -inline "^\\s*$engine_module\\s+(\\S+)\\s*\\(" [read $channel]] { set name }]]
close $channel
if {![llength $engines]} { give_up "no instance of $engine_module in $top_netlist" }

foreach engine $engines {
  set cell [get_cells $engine]
  if {![get_property $cell is_hierarchical] || ![string match $engine_module* [get_property $cell ref_name]]} {
    give_up "$engine is not linked as a copy of $engine_module"
  }
}

if {[catch {
  read_spef $top_spef
  foreach engine $engines { read_spef -path $engine $engine_spef }
} message]} { give_up "reading parasitics: $message" }

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach file $sdc_files {
  if {[catch { source $file } message]} { give_up "reading $file: $message" }
}
foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
if {![llength [all_clocks]]} { give_up "the SDC creates no clock" }

# ----------------------------------------------------------------------
# Insertion delay at every flip-flop
# ----------------------------------------------------------------------

# Level of an instance: the engine copy that holds it, else top
proc level_of {name} {
  foreach engine $::engines {
    if {[string match $engine/* $name]} { return $engine }
  }
  return top
}

# Memories and clock gates are no sinks of the tree and are left out.
# Each flip-flop gets its clock, the early and late arrival of the rising
# edge at its clock pin, and their midpoint.
set latency {}
set untimed {}
set channel [open $session_dir/insertion.tsv w]
puts $channel "flop\tlevel\tclock\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [get_property $pin instance]
  set master [get_property $instance ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} continue
  set name [get_full_name $instance]
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($late) > 1e6} {
    lappend untimed "$name clocks {$clocks} arrival {$early $late}"
    continue
  }
  set level [level_of $name]
  dict set latency $name [list $level $clocks [expr {($early + $late) / 2.0}]]
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f" $name $level $clocks $early $late]
}
close $channel

if {[llength $untimed]} {
  set channel [open $session_dir/untimed.rpt w]
  puts $channel [join $untimed \n]
  close $channel
  give_up "[llength $untimed] flip-flops have no single clock or no clock arrival, see $session_dir/untimed.rpt"
}
if {![dict size $latency]} { give_up "no flip-flop found" }

# ----------------------------------------------------------------------
# Registers at the engine ports
# ----------------------------------------------------------------------

# Both sides of every engine data port: the engine's first and last
# flip-flops and the top's flip-flops that face them. Clock ports are left
# out, since their fanout is every flip-flop of the engine. A flip-flop of
# another engine that a port reaches counts with its own engine.
set boundary {}
foreach engine $engines {
  set inputs {}
  foreach pin [get_pins -quiet $engine/* -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} { lappend inputs $pin }
  }
  set outputs [get_pins -quiet $engine/* -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} { give_up "$engine shows no port pins" }
  set found [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $latency $name]} { dict set boundary $name 1 }
  }
}
if {![dict size $boundary]} { give_up "no flip-flop found at an engine port" }

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set levels [concat top $engines]
set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]

set report [list [format "%-9s %-6s %-10s %7s %9s %9s %9s" clock corner level flops min mean max]]
foreach clock $clocks {
  foreach level $levels {
    set values {}
    dict for {name entry} $latency {
      lassign $entry owner owner_clock mid
      if {$owner eq $level && $owner_clock eq $clock} { lappend values $mid }
    }
    if {![llength $values]} continue
    lassign [summary $values] count low mean high
    lappend report [format "%-9s %-6s %-10s %7d %9.1f %9.1f %9.1f" $clock $corner $level $count $low $mean $high]
  }
}

set verdict PASS
set figures {}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max($bar_share * $period, $bar_floor)}]
  set top_side {}
  set engine_side {}
  set names {}
  dict for {name value} $boundary {
    lassign [dict get $latency $name] owner owner_clock mid
    if {$owner_clock ne $clock} continue
    lappend names $name
    if {$owner eq "top"} { lappend top_side $mid } else { lappend engine_side $mid }
  }
  if {![llength $names]} continue
  if {![llength $top_side] || ![llength $engine_side]} {
    give_up "$clock has port registers on one side only ([llength $top_side] top, [llength $engine_side] engine)"
  }

  set all [concat $top_side $engine_side]
  lassign [summary $all] count low mean high
  set worst_name ""
  set worst_gap 0.0
  foreach name $names {
    set gap [expr {abs([lindex [dict get $latency $name] 2] - $mean)}]
    if {$gap >= $worst_gap} { set worst_gap $gap; set worst_name $name }
  }
  set top_mean    [lindex [summary $top_side] 2]
  set engine_mean [lindex [summary $engine_side] 2]
  if {$worst_gap > $bar} { set verdict FAIL }

  lappend report [format "%s %s: %d port registers (%d top, %d engine), spread %.1f ps, top mean %.1f, engine mean %.1f, worst %.1f ps from the mean at %s, bar %.1f ps" \
    $clock $corner $count [llength $top_side] [llength $engine_side] [expr {$high - $low}] \
    $top_mean $engine_mean $worst_gap $worst_name $bar]
  lappend figures [format "%s %s spread %.1f worst %.1f bar %.1f ps" $clock $corner [expr {$high - $low}] $worst_gap $bar]
}
if {![llength $figures]} { give_up "no clock reaches the port registers" }

set channel [open $session_dir/latency.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

puts "$verdict clock_tree  $mode/$corner: [join $figures {, }]"
exit [expr {$verdict ne "PASS"}]
