VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sched_bank
  CLASS BLOCK ;
  FOREIGN sched_bank 0 0 ;
  SIZE 156.006 BY 156.06 ;
END sched_bank

END LIBRARY
