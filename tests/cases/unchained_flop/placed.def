VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN borkum_rtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1778 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 97470 N DO 1778 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_manifest.u_lo.u_mem fakeram_256x64 + FIXED ( 7160 2160 ) E ;
    - u_manifest.u_hi.u_mem fakeram_256x64 + FIXED ( 60000 2160 ) N ;
    - u_egress.flit_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - u_csr.status_q SDFHx1_ASAP7_75t_R + PLACED ( 52000 2160 ) N ;
    - spare_000_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 54000 2160 ) N ;
    - spare_000_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 56000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - rec_data[0] + NET rec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -35 ) ( 24 35 )
        + FIXED ( 40000 99965 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -35 ) ( 24 35 )
        + FIXED ( 20000 99965 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -24 -35 ) ( 24 35 )
        + FIXED ( 30000 99965 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -35 ) ( 24 35 )
        + FIXED ( 31000 99965 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_egress.flit_valid_q CLK ) ( u_csr.status_q CLK ) ( spare_000_dff_0 CLK ) + USE SIGNAL ;
    - spare_000_tie ( spare_000_tie_0 L ) ( spare_000_dff_0 D ) ( spare_000_dff_0 SI ) ( spare_000_dff_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_egress.flit_valid_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - rec_data[0] ( PIN rec_data[0] ) ( u_egress.flit_valid_q D ) + USE SIGNAL
      + ROUTED M8 ( 40000 99965 ) ( 40000 2160 ) ;
END NETS
END DESIGN
