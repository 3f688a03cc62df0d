# ==============================================================================
# reserved_m7_across.def   One M7 wire across a reserved track
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 1 ;
    - net_across + USE SIGNAL
      + ROUTED M7 ( 2400 5000 ) ( 2800 * ) ;
END NETS
END DESIGN
