# ======================================================================
# aim_terms.tcl
# Sign-off aim terms on the worst routed cluster paths
# ======================================================================

# Reads the final database and writes nothing back. The sign-off slack of
# each endpoint comes from the facts file of a sign-off slack run.

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/backend.tcl
source $::env(FLOW_HOOKS)
source $::env(FLOW_BACKEND_HOOKS)

set path_count  $::env(AIM_PATHS)
set signoff_dir $::env(AIM_SIGNOFF_DIR)
set table       $::env(AIM_TABLE)

# ----------------------------------------------------------------------
# Factors
# ----------------------------------------------------------------------

# The factors as the final stage set them, from its own log
proc flow_factors {log} {
  set channel [open $log r]
  set found ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\[INFO LPN-0121\][^:]*:\s+(-share .*)\.$} $line -> factors]} {
      set found $factors
    }
  }
  close $channel
  if {$found eq "" || [llength $found] % 2 != 0} {
    error "aim terms: no factor line in $log"
  }
  foreach {option value} $found {
    if {![string match -* $option] || ![string is double -strict $value]} {
      error "aim terms: cannot read '$option $value' in $log"
    }
  }
  return $found
}

# The value at which each factor leaves the tables' timing alone
set neutral {-share 1 -early 1 -coupling 1 -stacks 0 -ports 0 -cover 1 -pins 0}

set factors [flow_factors $::env(AIM_STAGE_LOG)]
set variants {}
foreach {option value} $factors {
  if {![dict exists $neutral $option]} {
    error "aim terms: factor $option has no neutral value here"
  }
  if {$value != [dict get $neutral $option]} {
    dict set variants [string range $option 1 end] [dict replace $factors $option [dict get $neutral $option]]
  }
}
puts "aim terms: flow factors $factors, each set neutral in turn: [dict keys $variants]"

# ----------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------

# Worst slack in ps and its start for each endpoint of one side, from the
# facts file of one mode and corner. A file without its end line was cut
# short and fails.
proc read_signoff {file side} {
  set channel [open $file r]
  set ended 0
  set found {}
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      slack {
        if {[llength $fields] != 7} {
          error "aim terms: $file:$number: slack line with [llength $fields] fields"
        }
        lassign $fields - line_side role port slack endpoint start
        if {$line_side ni {max min} || ![string is double -strict $slack] || $endpoint eq ""} {
          error "aim terms: $file:$number: cannot read '$line'"
        }
        if {$line_side ne $side} {
          continue
        }
        set slack [expr {$slack * 1000.0}]
        if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
          dict set found $endpoint [list $slack $start $role]
        }
      }
      end {
        set ended 1
      }
    }
  }
  close $channel
  if {!$ended} {
    error "aim terms: $file has no end line"
  }
  if {[dict size $found] == 0} {
    error "aim terms: $file holds no $side slack"
  }
  return $found
}

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

# The COUNT worst endpoints of a side at a scene, as pin objects. Each
# clock is a path group of its own, so the groups are merged here.
proc worst_endpoints {side scene count} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene \
                 -group_path_count [expr {3 * $count}] -endpoint_path_count 1] {
    set pin   [get_property $end endpoint]
    set name  [get_full_name $pin]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list $pin $slack]
    }
  }
  set ranked [lsort -real -index 1 [dict values $worst]]
  if {[llength $ranked] < $count} {
    error "aim terms: only [llength $ranked] $side endpoints at $scene"
  }
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}]
}

# Slack in ps, start pin and role of the worst path to one endpoint,
# through START if it is given
proc worst_path {side scene pin {start ""}} {
  set through [expr {$start eq "" ? {} : [list -through $start]}]
  set best {}
  foreach end [find_timing_paths {*}$through -to $pin -path_delay $side -scenes $scene \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "aim terms: slack '$slack' at [get_full_name $pin]"
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_property $end startpoint] [$end check_role]]
    }
  }
  if {$best eq ""} {
    set from [expr {$start eq "" ? "" : " from [get_full_name $start]"}]
    error "aim terms: no $side path$from to [get_full_name $pin] at $scene"
  }
  return $best
}

# Under the present aim, the worst path to every chosen endpoint and the
# path from the start that the flow's aim found for it. Keys are
# "LABEL,CHECK,RANK".
proc read_paths {label} {
  global checks picked
  foreach {check side scene} $checks {
    set rank 0
    foreach pin [dict get $picked $check] {
      incr rank
      set worst [worst_path $side $scene $pin]
      if {$label eq "full"} {
        set ::path_start($check,$rank) [lindex $worst 1]
      }
      set ::worst($label,$check,$rank) $worst
      set ::path($label,$check,$rank) [lindex [worst_path $side $scene $pin $::path_start($check,$rank)] 0]
    }
  }
}

proc slack_of {label check rank} {
  return $::path($label,$check,$rank)
}

# ----------------------------------------------------------------------
# Final stage set-up
# ----------------------------------------------------------------------

set corners {SS TT FF}
set scenes  [lmap corner $corners {string tolower $corner}]

open_corners_stage $corners
foreach scene $scenes {
  read_liberty -corner $scene $::env(FLOW_ENGINE_VIEW)_$scene.lib
}

backend_stage_checks {routed clocked timed}

read_constraints_on_tree $::env(FLOW_SDC)
set_kit_wire_rc
aim_at_signoff

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------

set checks [list setup max ss hold min ff]
set picked {}
foreach {check side scene} $checks {
  dict set picked $check [worst_endpoints $side $scene $path_count]
}

read_paths full

# The stated factors must give the flow's own timing, or the terms below
# would be taken against another base
set_signoff_aim {*}$factors
read_paths stated

dict for {name setting} $variants {
  set_signoff_aim {*}$setting
  read_paths $name
}

set_signoff_aim {*}$neutral
read_paths neutral

set_signoff_aim -off
read_paths off

# Back to the flow's aim, which must read as at first
aim_at_signoff
read_paths again

foreach {check side scene} $checks {
  for {set rank 1} {$rank <= $path_count} {incr rank} {
    foreach label {stated again} {
      set apart [expr {abs([slack_of $label $check $rank] - [slack_of full $check $rank])}]
      if {$apart > 0.01} {
        error "aim terms: $check path $rank reads $apart ps apart in '$label' and 'full'"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set signoff_files {setup func/SS/sta.tsv hold func/FF/sta.tsv}
set labels [concat full [dict keys $variants] neutral off]
set terms  [dict keys $variants]

# Written under another name until every row is in
set channel [open $table.part w]
puts $channel [join [concat check corner rank endpoint startpoint role \
  [lmap label $labels {format slack_%s_ps $label}] signoff_ps signoff_startpoint worst_path_moves \
  difference_ps [lmap term $terms {format term_%s_ps $term}] term_others_ps residue_ps signoff_with_coupling_ps] "\t"]

foreach {check side scene} $checks {
  set signoff [read_signoff $signoff_dir/timing/[dict get $signoff_files $check] $side]
  set sum_difference 0.0
  set sum_coupling   0.0
  set below {}
  for {set rank 1} {$rank <= $path_count} {incr rank} {
    lassign $::worst(full,$check,$rank) full start role
    set start [get_full_name $start]
    set endpoint [get_full_name [lindex [dict get $picked $check] $rank-1]]
    if {![dict exists $signoff $endpoint]} {
      error "aim terms: sign-off has no $side slack at $endpoint"
    }
    lassign [dict get $signoff $endpoint] signoff_slack signoff_start

    # Readings in which the worst path to the endpoint starts elsewhere
    set moved {}
    foreach label $labels {
      lassign $::worst($label,$check,$rank) other_slack other_start
      if {[get_full_name $other_start] ne $start} {
        lappend moved [format "%s from %s at %.2f" $label [get_full_name $other_start] $other_slack]
      }
    }
    if {$signoff_start ne $start} {
      lappend moved [format "signoff from %s at %.2f" $signoff_start $signoff_slack]
    }
    set moves [expr {[llength $moved] ? [join $moved {; }] : "none"}]

    set row [list $check [string toupper $scene] $rank $endpoint $start $role]
    foreach label $labels {
      lappend row [format %.2f [slack_of $label $check $rank]]
    }
    lappend row [format %.2f $signoff_slack] $signoff_start $moves

    set off        [slack_of off $check $rank]
    set difference [expr {$full - $signoff_slack}]
    set explained  0.0
    lappend row [format %.2f $difference]
    foreach term $terms {
      set share [expr {$full - [slack_of $term $check $rank]}]
      set explained [expr {$explained + $share}]
      lappend row [format %.2f $share]
    }
    set others [expr {$full - $off - $explained}]
    set coupling [expr {[dict exists $variants coupling] ? $full - [slack_of coupling $check $rank] : 0.0}]
    set with_coupling [expr {$signoff_slack + $coupling}]
    lappend row [format %.2f $others] [format %.2f [expr {$off - $signoff_slack}]] [format %.2f $with_coupling]
    puts $channel [join $row "\t"]

    set sum_difference [expr {$sum_difference + $difference}]
    set sum_coupling   [expr {$sum_coupling + $coupling}]
    if {$with_coupling < 0} {
      lappend below [format "%s %.1f ps" $endpoint $with_coupling]
    }
  }
  puts [format "aim terms (%s %s): difference %.1f ps on average, coupling %.1f ps (%.0f %%), below zero with coupling: %s" \
    $check $scene [expr {$sum_difference / $path_count}] [expr {$sum_coupling / $path_count}] \
    [expr {$sum_difference == 0 ? 0 : 100.0 * $sum_coupling / $sum_difference}] \
    [expr {[llength $below] ? [join $below {, }] : "none"}]]
}
close $channel
file rename -force $table.part $table
puts "aim terms: wrote $table"
