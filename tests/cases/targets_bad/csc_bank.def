# ============================================================================
# csc_bank.def : bank with nine memories and mostly SLVT cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67880 174800 ) ;

ROW ROW_0 asap7sc7p5t 12000 1000 N DO 800 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
    - memory0 fakeregfile_128x64 + FIXED ( 1000 1000 ) N ;
    - memory1 fakeregfile_128x64 + FIXED ( 1000 35680 ) N ;
    - memory2 fakeregfile_128x64 + FIXED ( 1000 70360 ) N ;
    - memory3 fakeregfile_128x64 + FIXED ( 1000 105040 ) N ;
    - memory4 fakeregfile_128x64 + FIXED ( 1000 139720 ) N ;
    - memory5 fakeregfile_128x64 + FIXED ( 58000 1000 ) N ;
    - memory6 fakeregfile_128x64 + FIXED ( 58000 35680 ) N ;
    - memory7 fakeregfile_128x64 + FIXED ( 58000 70360 ) N ;
    - memory8 fakeregfile_128x64 + FIXED ( 58000 105040 ) N ;
    - cell0 INVx1_ASAP7_75t_SL + PLACED ( 20000 1000 ) N ;
    - cell1 BUFx2_ASAP7_75t_SL + PLACED ( 22000 1000 ) N ;
    - cell2 SDFHx1_ASAP7_75t_L + PLACED ( 24000 1000 ) N ;
END COMPONENTS

END DESIGN
