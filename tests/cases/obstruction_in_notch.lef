# ==============================================================================
# obstruction_in_notch.lef  Abstract with an M2 obstruction in the notch
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mou
  FOREIGN mou 0 0 ;
  CLASS BLOCK ;
  SIZE 321.192 BY 214.38 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  160.308 109.536 160.548 109.56 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  1.080 107.181 320.112 107.199 ;
    LAYER M2 ;
     RECT  1.080 107.181 320.112 107.199 ;
     RECT  200.016 150.120 204.480 150.138 ;
    LAYER OVERLAP ;
     RECT  0.000 0.000 321.192 107.190 ;
     RECT  0.000 107.190 160.596 214.380 ;
  END
END mou
END LIBRARY
