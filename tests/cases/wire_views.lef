# hand-written case for scripts/wire_by_layer.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
  SYMMETRY Y ;
END asap7sc7p5t

MACRO small_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 6.000 ;
  SYMMETRY X Y R90 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END clk
  OBS
    LAYER M1 ;
    RECT 0 0 4.000 6.000 ;
    LAYER M2 ;
    RECT 0 0 4.000 6.000 ;
    LAYER M3 ;
    RECT 0 0 4.000 6.000 ;
    LAYER M4 ;
    RECT 0.1 0 4.000 6.000 ;
  END
END small_ram

END LIBRARY
