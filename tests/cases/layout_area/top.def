VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 120000 ) ;
ROW ROW_0 CoreSite 250080 11340 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 250080 15120 FS DO 84 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - g_port\[0\].u_port sre_port + FIXED ( 0 10000 ) N ;
    - g_port\[1\].u_port sre_port + FIXED ( 140000 10000 ) N ;
    - g_port\[2\].u_port sre_port + FIXED ( 300000 10000 ) FN ;
    - g_port\[3\].u_port sre_port + FIXED ( 420000 10000 ) FN ;
    - inverter_0 sg13g2_inv_1 + PLACED ( 260160 11340 ) N ;
END COMPONENTS
END DESIGN
