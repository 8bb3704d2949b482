VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97570 FS DO 5000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 4687 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - g_bank\[0\].u_ram fakeram_256x128 + FIXED ( 100000 10000 ) E ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 2160 ) N ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 150000 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( 0 -12 ) ( 48 12 )
        + PLACED ( 299952 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 140000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop CLK ) + USE CLOCK ;
    - req_valid ( PIN req_valid ) ( flop D ) + USE SIGNAL ;
    - q ( flop QN ) ( inverter A ) + USE SIGNAL ;
END NETS
END DESIGN
