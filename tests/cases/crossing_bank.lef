VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rvc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124.956 BY 150 ;
END rvc_bank

END LIBRARY
