# ============================================================================
# csc_miss.def : miss partition with three memories
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csc_miss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117182 118100 ) ;

ROW ROW_0 asap7sc7p5t 12000 1000 N DO 800 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - memory0 fakeregfile_128x64 + FIXED ( 1000 1000 ) N ;
    - memory1 fakeregfile_128x64 + FIXED ( 1000 35680 ) N ;
    - memory2 fakeregfile_128x64 + FIXED ( 1000 70360 ) N ;
    - cell0 INVx1_ASAP7_75t_SL + PLACED ( 20000 1000 ) N ;
    - cell1 NAND2xp5_ASAP7_75t_R + PLACED ( 22000 1000 ) N ;
END COMPONENTS

END DESIGN
