VERSION 5.8 ;
DESIGN borkum_rtx_lr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - u_store.g_queue_q SDFHx1_ASAP7_75t_R + PLACED ( 60000 90000 ) N ;
    - u_ingress.in_q SDFHx1_ASAP7_75t_R + PLACED ( 52000 50000 ) N ;
    - u_csr.addr_q SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_000_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 10500 10000 ) N ;
    - spare_001_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - spare_001_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 50500 50000 ) N ;
    - spare_002_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 12500 12000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 55000 70000 ) ( 67000 100000 ) ;
END BLOCKAGES
END DESIGN
