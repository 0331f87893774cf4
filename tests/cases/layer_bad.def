VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920 1920 ) ;

VIAS 2 ;
    - via6_7_small + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 48 48 + ENCLOSURE 11 0 0 11 ;
    - via7_8_small + RECT M7 ( -16 -16 ) ( 16 16 ) + RECT V7 ( -16 -16 ) ( 16 16 ) + RECT M8 ( -16 -16 ) ( 16 16 ) ;
END VIAS

PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 80 250 ) N
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 208 1670 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 144 250 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 600 1824 ) N ;
END PINS

BLOCKAGES 2 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 1920 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 1920 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 80 0 ) ( 80 1920 )
      NEW M6 288 + SHAPE STRIPE ( 0 600 ) ( 1920 600 )
      NEW M6 0 + SHAPE STRIPE ( 592 600 ) via6_7_small
      NEW M8 32 ( 0 1000 ) ( 1920 1000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 400 0 ) ( 400 1920 ) ;
END SPECIALNETS

NETS 2 ;
    - data_in ( PIN data_in ) + USE SIGNAL
      + ROUTED M6 ( 600 1200 ) ( 272 * ) VIA67 ( * 1500 ) ( 368 * ) ;
    - data_up ( PIN data_in ) + USE SIGNAL
      + ROUTED M7 ( 336 300 ) ( 336 400 ) via7_8_small ;
END NETS

END DESIGN
