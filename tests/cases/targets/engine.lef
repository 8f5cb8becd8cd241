VERSION 5.8 ;
MACRO ecr_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108 BY 216 ;
END ecr_engine
END LIBRARY
