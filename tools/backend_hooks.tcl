# ======================================================================
# backend_hooks.tcl
# Own router commands of the engine back end
# ======================================================================

# Checks by which the run record of a back-end stage decides its exit
# code. Three warnings may pass. The FF view of the kit's RVT simple
# cells has a non-unate arc on the XOR and XNOR cells that the SS view
# lacks, and the timer passes that arc by and keeps the unate arcs of
# both views. The run record's checks of clocks and timed endpoints name
# no scene and take the first, which is fine for checks of structure.
# The technology LEF gives metal density limits on M5 and Pad that no
# routing step holds, and density is a matter of metal fill.
proc backend_stage_checks {checks} {
  check_run -allow {
    STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407
    STA-1556
    DRT-9890
  } $checks
}

# Timing without the sign-off aim, which a database keeps once set
proc plain_timing {} {
  set_signoff_aim -off
}
