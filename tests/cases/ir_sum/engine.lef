VERSION 5.8 ;
MACRO rxe_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 259.2 BY 110.97 ;
END rxe_engine
END LIBRARY
