# ==============================================================================
# overlap_over_notch.lef   Abstract whose OVERLAP also claims the notch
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
     RECT  1.080 1.080 160.596 213.300 ;
    LAYER OVERLAP ;
     RECT  0.000 0.000 321.192 214.380 ;
  END
END mou
END LIBRARY
