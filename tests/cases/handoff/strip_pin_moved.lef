VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO strip_small
  CLASS BLOCK ;
  FOREIGN strip_small 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 7.08 2.08 9.08 18.08 ;
        RECT 23.08 2.08 25.08 18.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 15.08 2.08 17.08 18.08 ;
        RECT 31.08 2.08 33.08 18.08 ;
    END
  END VSS
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.104 0.5 10.128 ;
    END
  END ahb_hsel
  PIN core0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.240 19.5 12.264 20 ;
    END
  END core0_valid
  PIN spad_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.184 0 20.208 0.5 ;
    END
  END spad_valid
  OBS
    LAYER M1 ;
        RECT 0 0 40 20 ;
    LAYER V1 ;
        RECT 0 0 40 20 ;
    LAYER M8 ;
        RECT 2 4.08 38 6.08 ;
        RECT 2 12.08 38 14.08 ;
  END
END strip_small

END LIBRARY
