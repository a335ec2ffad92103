VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN borkum_rtx_lr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 183816 275670 ) ;
COMPONENTS 2 ;
    - u_store.u_bank0_lo.u_mem fakeram_256x128 + FIXED ( 2160 180000 ) N ;
    - u_manifest.u_lo.u_mem fakeram_256x64 + FIXED ( 60000 180000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -135684 ) ( 800 135684 )
        + FIXED ( 9360 137835 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -135684 ) ( 800 135684 )
        + LAYER M8 ( -91908 -800 ) ( 91908 800 )
        + FIXED ( 6160 137835 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 91280 275635 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 101280 270000 ) N ;
    - clk_hif + NET clk_hif + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 120000 ) N ;
END PINS
END DESIGN
