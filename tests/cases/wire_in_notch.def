# ==============================================================================
# wire_in_notch.def        View DEF with an M3 wire in the notch
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 214380 ) ( 160596 214380 ) ( 160596 107190 ) ( 321192 107190 ) ( 321192 0 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 124236 120 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 107190 ) ( 320112 107190 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 107190 ) ( 320112 107190 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED M5 ( 124236 120 ) ( * 90072 ) ;
    - net1 + USE SIGNAL
      + ROUTED M3 ( 230112 150120 ) ( * 180090 ) ;
END NETS
END DESIGN
