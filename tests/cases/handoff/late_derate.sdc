# ======================================================================
# late_derate.sdc
# Spoiled SDC addition, late derate raised
# ======================================================================

# Read after constraints/rxe_cluster.sdc or constraints/rxe_engine.sdc
# while that level's SS view is written. A late cell derate of 1.10 in
# place of 1.05 shifts the view's checks at the input ports, so the view
# no longer matches flat timing and make handoff-check must fail.
set_timing_derate -late -cell_delay 1.10
