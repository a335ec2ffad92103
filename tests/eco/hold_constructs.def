VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
TRACKS X 9 DO 120 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M3 ;
NONDEFAULTRULES 1 ;
    - double_width
      + LAYER M2 WIDTH 36
      + LAYER M3 WIDTH 36
      + LAYER M4 WIDTH 48
    ;
END NONDEFAULTRULES
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 5 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - spare_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 0 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 0 1224 ) E ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 4320 1224 ) W ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 4320 0 ) ;
END SPECIALNETS
NETS 8 ;
    - c1 ( u_inv Y ) ( spare_nand_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 1500 ) ( 2400 * ) VIA23 ( * 1800 ) VIA34 ( 2600 * 30 )
      NEW M2 ( 2000 1600 ) ( 2100 * ) VIRTUAL ( 2200 1700 ) ( 2300 * )
      NEW M3 ( 2500 2000 ) ( * * )
      NEW M2 ( 2500 2100 ) MASK 2 ( 2700 * )
      NEW M2 ( 2500 2200 ) MASK 1 RECT ( 0 -9 36 9 ) ;
    - c2 ( u_nand B ) ( spare_nand_0 B ) + USE SIGNAL + NONDEFAULTRULE double_width
      + ROUTED M2 ( 3000 500 ) ( 3300 * ) VIA23 ( * 900 )
      NEW M3 TAPER ( 3400 500 ) ( * 900 )
      NEW M2 TAPERRULE double_width ( 3000 1000 ) ( 3200 * ) ;
    - c3 ( u_buf B ) + USE SIGNAL ;
    - c4 ( u_buf C ) ( spare_nand_0 Y ) + USE SIGNAL + WEIGHT 2
      + FIXED M4 ( 100 2500 ) ( 600 * )
      NEW M3 ( 100 2500 ) VIA34 N
      + ROUTED M2 ( 100 2400 10 ) ( 400 * 10 ) ;
    - in ( PIN in ) ( u_inv A ) + USE SIGNAL
      + ROUTED M4 ( 0 1224 ) ( 621 * )
      NEW M3 ( 621 1224 ) ( * 405 )
      NEW M3 ( 621 1224 ) VIA34
      NEW M2 ( 621 405 ) VIA23 ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 693 513 ) ( 1161 * )
      NEW M1 ( 693 513 ) VIA12
      NEW M1 ( 1161 513 ) VIA12 ;
    - n2 ( u_nand Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 1269 441 ) RECT ( -41 -9 -5 9 )
      NEW M3 ( 1269 441 ) ( * 729 )
      NEW M2 ( 1269 729 ) ( 1701 * )
      NEW M2 ( 1269 441 ) VIA23_1_3_36_36
      NEW M2 ( 1269 729 ) VIA23 ;
    - out ( u_buf Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M4 ( 1809 1224 ) ( 4320 * )
      NEW M3 ( 1809 1224 ) VIA34 ;
END NETS
END DESIGN
