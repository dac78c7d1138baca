VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemv_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 50000 ) ;
COMPONENTS 7 ;
    - u_slice0 gemv_slice + FIXED ( 0 0 ) N ;
    - u_slice1 gemv_slice + FIXED ( 60000 0 ) MY ;
    - u_slice2 gemv_slice + FIXED ( 0 25000 ) N ;
    - u_slice3 gemv_slice + FIXED ( 60000 25000 ) MY ;
    - u_drain.pack_0 AND2x2_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - u_drain.pack_1 OR2x2_ASAP7_75t_R + PLACED ( 30540 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 30000 270 ) N ;
END COMPONENTS
END DESIGN
