VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN illite_gpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 6 ;
    - u_revision.g_bit\[0\].u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_revision.g_bit\[0\].u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1404 270 ) N ;
    - u_read INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - spare_east_01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) FS ;
    - u_extra BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
END COMPONENTS
NETS 2 ;
    - revision_high ( u_revision.g_bit\[0\].u_tie_low L ) + USE SIGNAL ;
    - revision_low ( u_revision.g_bit\[0\].u_tie_high H ) ( u_read A ) + USE SIGNAL ;
END NETS
END DESIGN
