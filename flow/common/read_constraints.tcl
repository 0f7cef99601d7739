# ======================================================================
# read_constraints.tcl
# Reads one SDC onto a placed database and times it
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl

open_stage
read_sdc $::env(FLOW_SDC)
report_wns
