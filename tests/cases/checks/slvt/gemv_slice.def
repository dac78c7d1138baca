VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemv_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_stream_0 fakeram_256x128 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_decoder.step_0 NAND2x1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_decoder.step_1 XOR2x2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_decoder.step_2 AO21x1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_fetch.shift_0 INVx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_fetch.shift_1 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - \u_fetch.window_reg[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_mac.sum_0 FAx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
END COMPONENTS
END DESIGN
