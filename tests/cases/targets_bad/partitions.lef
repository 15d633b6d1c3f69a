# ============================================================================
# partitions.lef : outlines of the two partitions, for the bad layout case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 67.88 BY 174.8 ;
END csc_bank

MACRO csc_miss
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 117.182 BY 118.1 ;
END csc_miss

END LIBRARY
