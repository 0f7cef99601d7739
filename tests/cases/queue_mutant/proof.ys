# ======================================================================
# proof.ys
# Event queue against its mutated copy
# ======================================================================

proc
opt_clean

# Registers pair up by name, so every output and next state is compared
# combinationally with the state as free inputs
equiv_make rxe_event_queue rxe_event_queue_mutant equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
