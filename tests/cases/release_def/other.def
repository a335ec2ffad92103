VERSION 5.8 ;
DESIGN borkum_rtx ;
END DESIGN
