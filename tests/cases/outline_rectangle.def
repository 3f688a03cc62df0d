# ==============================================================================
# outline_rectangle.def    View DEF whose die area keeps the notch
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 321192 214380 ) ;
ROW ROW_1_2 asap7sc7p5t 21816 1350 FS DO 36 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 21816 1350 ) FS ;
END COMPONENTS
END DESIGN
