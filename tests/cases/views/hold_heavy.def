VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN illite_gpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 3564 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 540 ) FS ;
    - hold3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4644 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - DECAP_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4590 270 ) N ;
END COMPONENTS
END DESIGN
