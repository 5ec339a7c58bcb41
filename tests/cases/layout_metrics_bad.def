# One row at 70% utilization, two of its four logic cells SLVT, and a hold buffer and a delay cell as half the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2p ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1836 810 ) ;
ROW ROW_0 asap7sc7p5t 108 270 N DO 30 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 216 270 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 432 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 756 270 ) N ;
    - u_delay HB1xp67_ASAP7_75t_L + PLACED ( 1026 270 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 1242 270 ) N ;
    - u_decap DECAPx2_ASAP7_75t_L + PLACED ( 1350 270 ) N ;
END COMPONENTS
END DESIGN
