VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 540 ) ;
COMPONENTS 4 ;
    - u_drv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_new INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_drv Y ) ( u_a A ) ( u_new A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 567 * )
      NEW M2 ( 567 135 ) ( 1107 * )
      NEW M2 ( 1107 135 ) VIA23
      NEW M3 ( 1107 135 ) ( * 405 )
      NEW M3 ( 1107 405 ) ( * 459 )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 567 135 ) VIA12
      NEW M1 ( 1107 135 ) VIA12 ;
END NETS
END DESIGN
