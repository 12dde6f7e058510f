# 36 x 20 um block of four pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO esw
  FOREIGN esw 0 0 ;
  CLASS BLOCK ;
  SIZE 36 BY 20 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.988 0.084 4.012 ;
    END
  END in_a
  PIN in_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.988 0.084 10.012 ;
    END
  END in_b
  PIN in_c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.988 0.084 16.012 ;
    END
  END in_c
  PIN up_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END up_a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2 0 2.544 20 ;
    END
    PORT
      LAYER M7 ;
        RECT  32 0 32.544 20 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 36 20 ;
  END
END esw

END LIBRARY
