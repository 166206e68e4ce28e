VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO chain
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN chain 0 0 ;
  SIZE 5.28 BY 3.78 ;
  PIN in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.31 1.52 0.625 1.85 ;
    END
  END in
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 2.295 0.61 2.525 3.175 ;
    END
  END out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 5.28 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 5.28 0.22 ;
    END
  END VSS
  OBS
    LAYER Metal2 ;
      RECT 0.82 1.585 3.53 1.785 ;
  END
END chain

END LIBRARY
