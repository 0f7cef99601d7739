# ======================================================================
# cluster_hooks.tcl
# Router commands of its own for the cluster stages
# ======================================================================

# Checks by which the run record of a cluster stage decides its exit
# code. The engine's scan outputs are constant until its chains are
# stitched, so its view gives them no arcs, and that warning may pass.
proc cluster_stage_checks {checks} {
  check_run -allow {STA-9716:scan_out} $checks
}
