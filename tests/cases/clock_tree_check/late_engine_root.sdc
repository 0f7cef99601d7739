# ======================================================================
# late_engine_root.sdc
# Spoiled cluster SDC addition, engine 1 clock root delayed
# ======================================================================

# Read after constraints/rxe_cluster.sdc. The root buffer of engine 1's
# clock tree is given 150 ps, so its boundary registers fall far behind
# the top's port registers and clock_tree_check.tcl must fail.
set_assigned_delay -cell -from [get_pins u_engine1/clkbuf_0_clk_core/A] -to [get_pins u_engine1/clkbuf_0_clk_core/Y] 150
