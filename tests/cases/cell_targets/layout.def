VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN borkum_rtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1200 1080 ) FS ;
    - u_logic NAND2xp5_ASAP7_75t_SL + PLACED ( 2400 1080 ) FS ;
    - u_drive INVx2_ASAP7_75t_SL + PLACED ( 2800 1080 ) FS ;
    - u_sum XOR2xp5_ASAP7_75t_L + PLACED ( 3400 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1200 1350 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 1800 1350 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 2600 1350 ) N ;
END COMPONENTS
END DESIGN
