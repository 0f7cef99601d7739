# ======================================================================
# equivalence_stages.tcl
# Engine synthesis again, keeping stages for eqcheck
# ======================================================================

# Takes the words of synthesis.tcl and the stages folder last. -stages
# leaves the netlist as it is, so the stages guide the proof of the
# netlist that the flow built.
set stages_dir [lindex $argv end]
set argv       [lrange $argv 0 end-1]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synthesis.tcl]
