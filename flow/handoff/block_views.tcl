# ======================================================================
# block_views.tcl
# Views of either level for the hand-off, one corner
# ======================================================================

set corner $::env(FLOW_CORNER)
set scene  [string tolower $corner]
set lib_dir $::env(FLOW_PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------
# Further views
# ----------------------------------------------------------------------

# SLVT cells of an ECO. The database holds their LEF, and views.tcl reads
# only LVT and RVT.
if {$::env(FLOW_SLVT)} {
  foreach family {INVBUF_SLVT_%s_nldm_220122.lib.gz SIMPLE_SLVT_%s_nldm_211120.lib.gz
                  AO_SLVT_%s_nldm_211120.lib.gz OA_SLVT_%s_nldm_211120.lib.gz SEQ_SLVT_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $corner]
  }
}

# Hardened blocks by their views at this corner
foreach view $::env(FLOW_BLOCK_VIEWS) {
  read_liberty ${view}_$scene.lib
}

# ----------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------

# The views are written from the SDC without its port drivers, as the
# engine's are. The cluster's SDC has no switch for them, so with
# PORT_DRIVERS = 0 set_driving_cell does nothing while it is read.
if {!$::env(PORT_DRIVERS)} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {
    incr ::muted_drivers
  }
  set ::muted_drivers 0
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# With FLOW_VIEW_SPEF set, the view is timed on the sign-off extraction
# that the hand-off carries, in place of the extraction that views.tcl
# runs. The latter puts about 30% more capacitance on some port nets,
# enough to move the engine's view more than 5 ps off flat timing.
set handoff_spef [expr {[info exists ::env(FLOW_VIEW_SPEF)] ? $::env(FLOW_VIEW_SPEF) : ""}]
set spef_read 0
if {$handoff_spef ne ""} {
  rename ::extract_parasitics ::handoff_extract_parasitics
  proc ::extract_parasitics {args} {
    read_spef $::handoff_spef
    set ::spef_read 1
  }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/views.tcl

if {$handoff_spef ne ""} {
  if {!$spef_read} {
    error "views: $design is not routed, so $handoff_spef was not read"
  }
  puts "views: timed on $handoff_spef"
}

if {!$::env(PORT_DRIVERS)} {
  puts "views: $::muted_drivers set_driving_cell commands left out"
}

# Parasitics of this corner, where no sign-off extraction fits the layout
if {$::env(FLOW_WRITE_SPEF) && $handoff_spef eq ""} {
  if {!$routed} {
    error "views: $design is not routed, so it has no parasitics to write"
  }
  write_spef $out_dir/$library.spef
}
