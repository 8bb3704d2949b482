# Block whose power straps take more M7 tracks than the specification allows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 24320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 21890 FS DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 380 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 380 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4000 2160 ) ( 4000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 10000 2160 ) ( 10000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 16000 2160 ) ( 16000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 7000 2160 ) ( 7000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 13000 2160 ) ( 13000 22160 )
      NEW M6 288 + SHAPE STRIPE ( 2160 8000 ) ( 22160 8000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 2160 ) ( 5000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 11000 2160 ) ( 11000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 17000 2160 ) ( 17000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 8000 2160 ) ( 8000 22160 )
      NEW M7 544 + SHAPE STRIPE ( 14000 2160 ) ( 14000 22160 )
      NEW M6 288 + SHAPE STRIPE ( 2160 16000 ) ( 22160 16000 ) ;
END SPECIALNETS
END DESIGN
