# ======================================================================
# scan_swap.tcl
# Flip-flops of one level swapped for scan flip-flops
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl

open_stage

set synchronizers [read_synchronizers $::env(FLOW_SYNCHRONIZERS)]
swap_to_scan $synchronizers $out_dir/scan_swap.rpt

# New cells need their supplies
global_connect

check_scan        $synchronizers $out_dir/scan_check.rpt
check_supply_pins $out_dir/supply_pins.rpt

save_stage
