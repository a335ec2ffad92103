VERSION 5.8 ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 18
      + LAYER M2 WIDTH 18
      + LAYER M3 WIDTH 18
      + LAYER M4 WIDTH 24
      + LAYER M5 WIDTH 48 SPACING 48
      + LAYER M6 WIDTH 64 SPACING 64
      + LAYER M7 WIDTH 32
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
      + LAYER Pad WIDTH 40
    ;
END NONDEFAULTRULES
NETS 1 ;
    - trunk_0 ( root_buffer Y ) ( leaf_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 1000 2000 ) ( * 9000 )
      NEW M7 ( 1000 9000 ) ( 8000 * ) ;
END NETS
END DESIGN
