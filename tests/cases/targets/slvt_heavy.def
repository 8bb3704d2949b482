# Block where half the cells are SLVT and the outline is square
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - fast_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
