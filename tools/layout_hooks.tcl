# ======================================================================
# layout_hooks.tcl
# Router commands of its own, called by the layout stages
# ======================================================================

# Checks by which the run record of a stage decides its exit code
proc stage_checks {checks} {
  check_run $checks
}

# Routes a copy of the placed design, changes nothing, and returns 1 if it
# would route clean
proc trial_route {report} {
  return [check_routability -report_file $report]
}

# Worst late path of each failing register, split into logic, buffers,
# wire and distance
proc report_path_causes {file} {
  report_failing_paths -format tsv -file $file
}

# Timing from here on foretells sign-off, crosstalk and input stacking
# included. It is kept in the database, so call it after the last save.
proc aim_at_signoff {} {
  set_signoff_aim
}
