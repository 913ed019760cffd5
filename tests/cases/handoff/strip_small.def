VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strip_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 3 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 10116 ) N ;
    - core0_valid + NET core0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 12036 19750 ) N ;
    - spad_valid + NET spad_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20196 250 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 2000 5080 ) ( 38000 5080 )
      NEW M9 2000 + SHAPE STRIPE ( 8080 2080 ) ( 8080 18080 )
      NEW M9 2000 + SHAPE STRIPE ( 24080 2080 ) ( 24080 18080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 2000 13080 ) ( 38000 13080 )
      NEW M9 2000 + SHAPE STRIPE ( 16080 2080 ) ( 16080 18080 )
      NEW M9 2000 + SHAPE STRIPE ( 32080 2080 ) ( 32080 18080 ) ;
END SPECIALNETS
END DESIGN
