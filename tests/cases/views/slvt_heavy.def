VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN illite_gpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - state_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - tree_buffer BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1080 540 ) FS ;
    - _101_ NAND2x1_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - _102_ NAND2x1_ASAP7_75t_SL + PLACED ( 3564 270 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 3888 270 ) N ;
    - _104_ NOR2x1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
END COMPONENTS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( tree_buffer A ) + USE CLOCK ;
    - clock_leaf ( tree_buffer Y ) ( state_reg\[0\] CLK ) ( state_reg\[1\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
