VERSION 5.8 ;
DESIGN rxe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 303200 483880 ) ;
COMPONENTS 4 ;
    - u_engine0 rxe_engine + FIXED ( 4032 367920 ) N ;
    - u_engine1 rxe_engine + FIXED ( 4032 246912 ) N ;
    - u_engine2 rxe_engine + FIXED ( 4032 125952 ) N ;
    - u_engine3 rxe_engine + FIXED ( 4032 4992 ) N ;
END COMPONENTS
END DESIGN
