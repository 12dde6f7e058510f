# the good case with its VDD pin listed after the other pins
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
  PIN in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.988 0.084 10.012 ;
    END
  END in_tvalid
  PIN up_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.988 0 13.012 0.084 ;
    END
  END up_tvalid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3 0 3.544 1 ;
    END
    PORT
      LAYER M7 ;
        RECT  3 1 3.544 19 ;
    END
    PORT
      LAYER M7 ;
        RECT  3 19 3.544 20 ;
    END
    PORT
      LAYER M7 ;
        RECT  33 0 33.544 1 ;
    END
    PORT
      LAYER M7 ;
        RECT  33 1 33.544 19 ;
    END
    PORT
      LAYER M7 ;
        RECT  33 19 33.544 20 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2 0 2.544 1 ;
    END
    PORT
      LAYER M7 ;
        RECT  2 1 2.544 19 ;
    END
    PORT
      LAYER M7 ;
        RECT  2 19 2.544 20 ;
    END
    PORT
      LAYER M7 ;
        RECT  32 0 32.544 1 ;
    END
    PORT
      LAYER M7 ;
        RECT  32 1 32.544 19 ;
    END
    PORT
      LAYER M7 ;
        RECT  32 19 32.544 20 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 36 20 ;
    LAYER M2 ;
     RECT  0 0 36 20 ;
    LAYER M3 ;
     RECT  0 0 36 20 ;
    LAYER M4 ;
     RECT  0 0 36 9.892 ;
     RECT  0 10.108 36 20 ;
     RECT  0.18 9.892 36 10.108 ;
    LAYER M5 ;
     RECT  0 0 12.892 20 ;
     RECT  13.108 0 36 20 ;
     RECT  12.892 0.18 13.108 20 ;
    LAYER M6 ;
     RECT  0 0 36 20 ;
    LAYER M7 ;
     RECT  0 0 2 20 ;
     RECT  2.544 0 3 20 ;
     RECT  3.544 0 6 20 ;
     RECT  10 0 16 20 ;
     RECT  20 0 26 20 ;
     RECT  30 0 32 20 ;
     RECT  32.544 0 33 20 ;
     RECT  33.544 0 36 20 ;
  END
END esw
END LIBRARY
