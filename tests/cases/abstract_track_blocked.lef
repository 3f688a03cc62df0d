# ==============================================================================
# abstract_track_blocked.lef   Abstract with M7 obstructions on reserved tracks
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
  SIZE 2.048 BY 4 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.24 ;
    END
  END clk
  OBS
    LAYER M6 ;
     RECT  0 0 2.048 4 ;
    LAYER M7 ;
     RECT  0.064 0 0.224 4 ;
     RECT  0.832 0 1.248 2 ;
     RECT  1.344 2 1.504 4 ;
     RECT  1.536 0 1.568 4 ;
  END
END mou
END LIBRARY
