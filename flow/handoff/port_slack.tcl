# ======================================================================
# port_slack.tcl
# Port slack of either level, flat or from its view
# ======================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_slack: $name is not set"
    exit 1
  }
  return $::env($name)
}

set side         [setting PORT_SIDE]
set corner       [setting PORT_CORNER]
set platform_dir [setting PORT_PLATFORM_DIR]
set top_netlist  [setting PORT_TOP_NETLIST]
set sdc          [setting PORT_SDC]
set ports        [setting PORT_NAMES]
set out_file     [setting PORT_OUT]
set top_module   [setting PORT_DESIGN]
set checks       [setting PORT_CHECKS]
set_thread_count [setting PORT_THREADS]

if {$side ni {flat view} || $corner ni {SS TT FF} || $top_module ni {rxe_cluster rxe_engine}} {
  puts "port_slack: side '$side', corner '$corner' or design '$top_module' unknown"
  exit 1
}
foreach check $checks {
  if {$check ni {setup hold}} {
    puts "port_slack: check '$check' unknown"
    exit 1
  }
}
set lib_dir $platform_dir/lib/NLDM

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set views [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]
    if {![llength $views]} {
      puts "port_slack: no $family $vt $corner Liberty in $lib_dir"
      exit 1
    }
    read_liberty [lindex [lsort $views] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {$side eq "flat"} {
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform_dir/lef/$lef
  }
  if {$top_module eq "rxe_cluster"} {
    read_verilog [setting PORT_ENGINE_NETLIST]
  }
  read_verilog $top_netlist
  link_design -hier $top_module
  read_spef [setting PORT_TOP_SPEF]

  # Engine copies from the netlist text, as in flat timing
  if {$top_module eq "rxe_cluster"} {
    set channel [open $top_netlist]
    set engines [lmap {line name} [regexp -all -line -inline {^\s*rxe_engine\s+(\S+)\s*\(} [read $channel]] { set name }]
    close $channel
    if {![llength $engines]} {
      puts "port_slack: no engine in $top_netlist"
      exit 1
    }
    foreach engine $engines {
      read_spef -path $engine [setting PORT_ENGINE_SPEF]
    }
  }
} else {
  read_liberty [setting PORT_VIEW]

  # Wrapper with the cluster's ports, each tied straight to the view
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  if {![regexp "module $top_module \\((.*?)\\);(.*?)\n *(?:wire|\\S+ \\S+ \\()" $text -> port_list declarations]} {
    puts "port_slack: no module $top_module in $top_netlist"
    exit 1
  }
  set wrapper [file rootname $out_file]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top_module}_view ([join [lmap name [split $port_list ,] { string trim $name }] {, }]);"
  foreach line [split $declarations \n] {
    if {[regexp {^\s*(input|output)\s} $line]} { puts $channel $line }
  }
  set connections [lmap name [split $port_list ,] { set name [string trim $name]; string cat ".$name" "($name)" }]
  puts $channel " $top_module u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper
  link_design ${top_module}_view
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The budgets count from the mean clock arrival of the built tree. The
# view has no registers, so there they count from the clock edge at the
# cluster pin, and the comparison adds the flat session's anchor.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# ----------------------------------------------------------------------
# Soundness
# ----------------------------------------------------------------------

if {$side eq "flat"} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "port_slack: report_parasitic_annotation printed no count"
    exit 1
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
    puts "port_slack: $unannotated loaded drivers have no parasitics"
    exit 1
  }
}

# ----------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Reference register of the budgets, in the flat session only
if {$side eq "flat"} {
  set words [at_mean_arrival clk_core]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    puts "port_slack: the budgets have no reference register"
    exit 1
  }
  set reference [lindex $words $at+1]
}

# One line a port and check: side, corner, port, direction, check, and
# slack and anchor in ps
set channel [open $out_file w]
foreach name $ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "port_slack: no port $name"
    exit 1
  }
  set direction [get_property $port direction]
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay]
    }
    if {![llength $ends]} {
      puts "port_slack: no $check path at $name"
      exit 1
    }
    set end [lindex $ends 0]

    # Anchor: where the budget starts in the flat session. An input's
    # delay counts from the reference register's launch arrival, an
    # output's from its capture arrival less the pessimism removed. The
    # timer removes none on input paths, and the anchor of an input could
    # not carry it.
    set anchor -
    if {$side eq "flat"} {
      if {$direction eq "input"} {
        if {[$end crpr] != 0} {
          puts "port_slack: $name $check has clock pessimism removed on an input path"
          exit 1
        }
        set anchor [format %.2f [get_property $reference arrival_${delay}_rise]]
      } else {
        set anchor [ps [expr {[$end target_clk_delay] + [$end crpr]}]]
      }
    }
    puts $channel [join [list $side $corner $name $direction $check [ps [$end slack]] $anchor] "\t"]
    report_checks [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $delay \
      -format full_clock_expanded -digits 2 >> [file rootname $out_file].rpt
  }
}
close $channel
puts "port_slack: [llength $ports] ports of $top_module, $side, $corner, $checks"
