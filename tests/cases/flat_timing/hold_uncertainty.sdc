# ======================================================================
# hold_uncertainty.sdc
# Spoiled cluster SDC addition, hold uncertainty raised
# ======================================================================

# Read after constraints/rxe_cluster.sdc. A hold uncertainty of 40 ps in
# place of 8 ps leaves the fast corner's hold paths short, so
# flat_timing.tcl must fail.
set_clock_uncertainty -hold 40 [all_clocks]
