VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l0tp_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 910.08 BY 1500.66 ;
END l0tp_partition

END LIBRARY
