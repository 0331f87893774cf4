VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO layer_clean
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 1.92 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.064 0 0.096 0.5 ;
        RECT 0.064 1.42 0.096 1.92 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 0.128 0 0.16 0.5 ;
        RECT 0.128 1.42 0.16 1.92 ;
    END
  END VSS
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.588 1.824 0.612 1.92 ;
    END
  END data_in
  OBS
    LAYER M1 ;
      RECT 0 0 1.92 1.92 ;
    LAYER M6 ;
      RECT 0 0 1.92 1.92 ;
    LAYER M7 ;
      RECT 0.256 0.5 0.288 1.4 ;
      RECT 0.704 0.5 0.736 1.4 ;
      VIA 0.336 0.6 VIA67 ;
  END
END layer_clean

END LIBRARY
