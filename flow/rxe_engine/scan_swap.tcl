# ======================================================================
# scan_swap.tcl
# Engine flip-flops swapped for the kit's scan flip-flops
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/scan.tcl

open_stage

# The engine has no synchronizer, so every flip-flop is scanned, the
# reset register included
swap_to_scan {_sync\.} $out_dir/scan_swap.rpt

# New cells need their supplies
global_connect

save_stage
