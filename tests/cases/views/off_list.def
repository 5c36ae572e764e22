VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN illite_gpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_R + PLACED ( 3564 270 ) N ;
    - _103_ INVx1_ASAP7_75t_R + PLACED ( 3888 270 ) N ;
    - _104_ NOR2x1_ASAP7_75t_L + PLACED ( 3240 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4590 270 ) N ;
END COMPONENTS
END DESIGN
