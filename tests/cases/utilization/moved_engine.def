# ======================================================================
# moved_engine.def
# Cluster outline with engine 2 moved 6 um south
# ======================================================================
#
# The routed cluster's die and engine origins, with u_engine2 at
# y = 112.992 in place of 118.992 um. The channel above it opens to
# 16 um, past the 12 um bar, so utilization.py must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 456000 ) ;

COMPONENTS 4 ;
    - u_engine0 rxe_engine + FIXED ( 4032 346992 ) N ;
    - u_engine1 rxe_engine + FIXED ( 4032 232992 ) N ;
    - u_engine2 rxe_engine + FIXED ( 4032 112992 ) N ;
    - u_engine3 rxe_engine + FIXED ( 4032 4992 ) N ;
END COMPONENTS

END DESIGN
