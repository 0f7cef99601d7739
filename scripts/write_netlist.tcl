# ======================================================================
# write_netlist.tcl
# Verilog netlist of a layout database
# ======================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN_DB)

# Taps, end caps and fill hold no logic and have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FLOW_OUT_NETLIST)

# Every instance but the physical cells must be in the netlist
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr expected
  }
}
set written 0
set channel [open $::env(FLOW_OUT_NETLIST) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^ [A-Za-z_]\S* \S+\s+\(} $line]} {
    incr written
  }
}
close $channel
if {$written != $expected} {
  error "netlist: $written instances written, $expected in the database"
}
puts "netlist: $written instances, [llength $physical] physical masters left out"
