# hand-written case for scripts/wire_by_layer.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19320 15120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 278 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 278 BY 39 STEP 0 270 ;
TRACKS X 12 DO 402 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 314 STEP 48 LAYER M4 ;
GCELLGRID X 0 DO 34 STEP 570 ;
GCELLGRID Y 0 DO 27 STEP 570 ;
COMPONENTS 4 ;
    - u_ram.u_macro small_ram + FIXED ( 6000 4000 ) N ;
    - _10_ NAND2xp5_ASAP7_75t_L + PLACED ( 2160 4860 ) N ;
    - _11_ INVx1_ASAP7_75t_L + PLACED ( 12960 4860 ) FS ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_L
      + SOURCE DIST + PLACED ( 15120 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - out + NET n3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 8000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 312 + SHAPE STRIPE ( 3000 2160 ) ( 3000 12960 )
      NEW M6 576 + SHAPE STRIPE ( 2160 9000 ) ( 17160 9000 ) ;
END SPECIALNETS
END DESIGN
