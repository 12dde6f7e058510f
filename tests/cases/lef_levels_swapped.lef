# the derivative with in_b and in_c trading places on the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO esw
  FOREIGN esw 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 16 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END in_a
  PIN in_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 12.988 0.084 13.012 ;
    END
  END in_b
  PIN in_c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.988 0.084 8.012 ;
    END
  END in_c
  PIN up_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.988 0 17.012 0.084 ;
    END
  END up_a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2 0 2.544 16 ;
    END
    PORT
      LAYER M7 ;
        RECT  26 0 26.544 16 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 30 16 ;
  END
END esw

END LIBRARY
