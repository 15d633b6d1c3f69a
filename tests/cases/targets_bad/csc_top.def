# ============================================================================
# csc_top.def : top with a 20 um plain channel and mostly SLVT cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 417600 ) ( 162760 417600 ) ( 162760 237800 ) ( 313520 237800 ) ( 313520 0 ) ;

ROW ROW_0 asap7sc7p5t 5040 190080 N DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - u_bank0 csc_bank + FIXED ( 5040 237800 ) N ;
    - u_bank1 csc_bank + FIXED ( 92944 237800 ) N ;
    - u_bank2 csc_bank + FIXED ( 162864 5000 ) FS ;
    - u_bank3 csc_bank + FIXED ( 240624 5000 ) FS ;
    - u_miss csc_miss + FIXED ( 5040 61728 ) N ;
    - hub_buffer BUFx2_ASAP7_75t_SL + PLACED ( 10044 190080 ) N ;
    - hub_inverter INVx1_ASAP7_75t_SL + PLACED ( 12042 190080 ) N ;
    - hub_nand NAND2xp5_ASAP7_75t_R + PLACED ( 14040 190080 ) N ;
    - hub_tap TAPCELL_ASAP7_75t_R + PLACED ( 5040 190080 ) N ;
END COMPONENTS

END DESIGN
