VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fsr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 151.2 BY 153.9 ;
END fsr_slice

END LIBRARY
