VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dfe_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 92 BY 200 ;
END dfe_tile

END LIBRARY
