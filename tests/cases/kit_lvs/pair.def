VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3780 ) ;

COMPONENTS 3 ;
    - u_left chain + PLACED ( 0 0 ) N ;
    - u_invert sg13g2_inv_1 + PLACED ( 5280 0 ) N ;
    - u_right chain + PLACED ( 6720 0 ) N ;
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

NETS 4 ;
    - in ( PIN in ) ( u_left in ) + USE SIGNAL ;
    - left_out ( u_left out ) ( u_invert A ) + USE SIGNAL ;
    - right_in ( u_invert Y ) ( u_right in ) + USE SIGNAL ;
    - out ( PIN out ) ( u_right out ) + USE SIGNAL ;
END NETS

END DESIGN
