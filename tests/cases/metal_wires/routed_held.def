VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 540 ) ;
NETS 1 ;
    - n1 ( u_new A ) ( PIN eco_branch_n1 ) + USE SIGNAL
      + ROUTED M3 ( 1107 135 ) ( * 405 )
      NEW M3 ( 1107 405 ) VIA34
      NEW M4 ( 1107 405 ) ( 1161 * )
      NEW M2 ( 405 135 ) ( 1107 * )
      NEW M2 ( 1107 135 ) VIA23
      NEW M2 ( 1107 405 ) VIA23
      NEW M1 ( 1107 405 ) VIA12 ;
END NETS
END DESIGN
