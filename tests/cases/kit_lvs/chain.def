VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5280 3780 ) ;

COMPONENTS 4 ;
    - u_first sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u_second sg13g2_inv_1 + PLACED ( 1440 0 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 2880 0 ) N ;
    - u_fill sg13g2_fill_2 + PLACED ( 4320 0 ) N ;
END COMPONENTS

PINS 4 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 3 ;
    - in ( PIN in ) ( u_first A ) + USE SIGNAL ;
    - middle ( u_first Y ) ( u_second A ) ( u_diode A ) + USE SIGNAL ;
    - out ( PIN out ) ( u_second Y ) + USE SIGNAL ;
END NETS

END DESIGN
