VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 49140 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 168 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - inverter_0 sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - inverter_1 sg13g2_inv_1 + PLACED ( 40320 15120 ) FS ;
    - diode_0 sg13g2_antennanp + PLACED ( 60480 18900 ) N ;
    - fill_0 sg13g2_fill_8 + PLACED ( 10080 11340 ) N ;
END COMPONENTS
END DESIGN
