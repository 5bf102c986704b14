VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pmsc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120.096 BY 80.028 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.012 79.528 60.036 80.028 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 2.000 119.596 2.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 4.160 119.596 4.448 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 120.096 79.428 ;
    LAYER M2 ;
      RECT 0 0 120.096 79.428 ;
    LAYER M3 ;
      RECT 0 0 120.096 79.428 ;
    LAYER M4 ;
      RECT 0 0 120.096 79.428 ;
    LAYER M5 ;
      RECT 0 0 120.096 79.428 ;
    LAYER M6 ;
      RECT 0 0 120.096 79.428 ;
  END
END pmsc_slice
END LIBRARY
