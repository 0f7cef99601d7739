# ======================================================================
# module_instances.tcl
# Instance paths of named modules in one design
# ======================================================================

# Arguments: top, file list, output file, platform folder, threads, list
# of module names, then the slow Liberty views of any hardened blocks.
# Writes one line per instance: its path in the flat netlist, a tab and
# its module.
lassign $argv top file_list out_file platform_dir threads modules
set block_libs [lrange $argv 6 end]

source [file join [file dirname [info script]] design_inputs.tcl]

set_thread_count $threads
read_slow_libraries $platform_dir $block_libs

# An unknown module name stops the run, but a pattern that fits nothing
# only warns, so each name goes in as a pattern. The trailing star also
# keeps variants by parameters (name$v1, name__hash).
set_keep_hierarchy {*}[lmap module $modules {string cat $module *}]

read_rtl -top $top {*}[read_source_list $file_list]

# Same limit as synthesis, for the event queue
set_memory_limit 8192
link_design $top

# Only the named modules stay modules, so each of their instances is one
# line of the flattened top
set elaborated [file rootname $out_file].elaborated.v
write_elaborated_rtl -keep_hier $elaborated

set channel [open $elaborated r]
set text [read $channel]
close $channel

set found   {}
set defined {}
set in_top  0
foreach line [split $text "\n"] {
  if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
    lappend defined $name
    set in_top [expr {$name eq $top}]
    continue
  }
  if {!$in_top || ![regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> module path]} {
    continue
  }
  regsub {(\$v[0-9]+|__[0-9a-f]+)$} $module "" base
  if {$base in $modules} {
    lappend found [list $path $base]
  }
}

# No top, or a kept module without an instance read, means that the
# parser missed the form of the file, so the run stops
if {$top ni $defined} {
  error "module_instances: no module $top in $elaborated"
}
foreach module $modules {
  if {$module in $defined && [lsearch -index 1 $found $module] < 0} {
    error "module_instances: $module is kept but no instance of it was read"
  }
}

set channel [open $out_file w]
puts $channel "# instance\tmodule"
foreach entry [lsort -index 0 $found] {
  puts $channel [join $entry "\t"]
}
close $channel

puts "module_instances: [llength $found] instances of $modules"
