# routed by flow/eco_route.tcl from a copy without wiring, both nets touched
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_1 asap7sc7p5t 270 270 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 540 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 810 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 270 1080 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 270 1350 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 270 1620 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 270 1890 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 270 2160 N DO 70 BY 1 STEP 54 0 ;
TRACKS X 9 DO 120 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M1 ;
TRACKS X 9 DO 120 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 10 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 10 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 10 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 10 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 10 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 10 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 10 STEP 270 LAYER M2 ;
TRACKS X 9 DO 120 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M3 ;
TRACKS X 45 DO 89 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 56 STEP 48 LAYER M4 ;
TRACKS X 12 DO 90 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 56 STEP 48 LAYER M5 ;
TRACKS X 60 DO 67 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M6 ;
TRACKS X 16 DO 67 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M7 ;
GCELLGRID X 0 DO 7 STEP 570 ;
GCELLGRID Y 0 DO 4 STEP 570 ;
COMPONENTS 5 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 540 ) N ;
    - u_held_a INVx1_ASAP7_75t_R + PLACED ( 756 1080 ) N ;
    - u_held_b INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 270 810 ) ( 4050 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 270 1350 ) ( 4050 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 270 540 ) ( 4050 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 270 1080 ) ( 4050 1080 ) ;
END SPECIALNETS
NETS 2 ;
    - h1 ( u_held_a Y ) ( u_held_b A ) + USE SIGNAL
      + ROUTED M2 ( 891 1269 ) ( 1539 * )
      NEW M1 ( 1539 1269 ) VIA12
      NEW M1 ( 891 1269 ) VIA12 ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 675 729 ) ( 1323 * )
      NEW M1 ( 1323 729 ) VIA12
      NEW M1 ( 675 729 ) VIA12 ;
END NETS
END DESIGN
