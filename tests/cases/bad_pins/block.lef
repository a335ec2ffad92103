VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO borkum_rtx
  FOREIGN borkum_rtx 0 0 ;
  CLASS BLOCK ;
  SIZE 151.74 BY 227.61 ;
  PIN ack_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  151.656 90.864 151.74 90.888 ;
    END
  END ack_data[0]
  PIN ack_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  151.67 93.632 151.74 93.664 ;
    END
  END ack_data[11]
  PIN ack_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  151.67 90.56 151.74 90.592 ;
    END
  END ack_ready
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.84 227.526 75.864 227.61 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.56 2.151 10.16 226.16 ;
        RECT  30.16 2.151 31.76 226.16 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 151.74 227.61 ;
  END
END borkum_rtx

END LIBRARY
