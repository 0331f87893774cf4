VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO layer_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 1.92 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.064 0 0.096 0.5 ;
        RECT 0.192 1.42 0.224 1.92 ;
    END
  END VDD
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT 0.568 1.824 0.632 1.92 ;
    END
  END data_in
  OBS
    LAYER M6 ;
      RECT 0 0 1.92 1.92 ;
    LAYER M7 ;
      RECT 0.3 0.5 1.9 1.4 ;
      WIDTH 0.032 ;
      PATH 0.272 0.2 0.38 0.2 ;
      VIA 0.592 0.3 VIA67 ;
  END
END layer_bad

END LIBRARY
