# ==============================================================================
# reserved_m7_via.def      M7 via landings beside a reserved track
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA67_array + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 78 78
      + ENCLOSURE 11 0 0 11 ;
END VIAS
NETS 2 ;
    - net_via_design + USE SIGNAL
      + ROUTED M6 ( 2700 6000 ) ( 2636 * ) VIA67_array ;
    - net_via_kit + USE SIGNAL
      + ROUTED M8 ( 2300 7000 ) ( 2516 * ) VIA78 ;
END NETS
END DESIGN
