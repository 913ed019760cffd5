VERSION 5.8 ;
DESIGN huia_acc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 675216 112050 ) ;
PINS 3 ;
    - core0_valid + NET core0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + FIXED ( 40140 111800 ) N ;
    - core0_ready + NET core0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + FIXED ( 39468 111800 ) N ;
    - spad_valid + NET spad_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + FIXED ( 300000 250 ) N ;
END PINS
END DESIGN
