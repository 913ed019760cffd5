# Strip top with wires in the vertical channels and north strip only, for channel_buses.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN huia_acc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 675216 112050 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 12464 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 1080 108270 FS DO 12464 BY 1 STEP 54 0 ;
TRACKS X 9 DO 18756 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 414 STEP 270 LAYER M2 ;
TRACKS X 9 DO 18756 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3113 STEP 36 LAYER M3 ;
TRACKS X 45 DO 18755 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2334 STEP 48 LAYER M4 ;
TRACKS X 12 DO 14067 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2334 STEP 48 LAYER M5 ;
TRACKS X 60 DO 14066 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1751 STEP 64 LAYER M6 ;
TRACKS X 16 DO 10550 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1751 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - u_slice0 acc_slice + FIXED ( 23328 12960 ) N ;
    - u_slice1 acc_slice + FIXED ( 160704 12960 ) N ;
    - u_drain acc_drain + FIXED ( 298080 12960 ) N ;
    - u_slice2 acc_slice + FIXED ( 404352 12960 ) N ;
    - u_slice3 acc_slice + FIXED ( 541728 12960 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 5 ;
    - link_valid_0 ( u_slice0 east_out_valid ) ( u_slice1 west_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 150336 60012 ) ( 160704 * ) ;
    - link_valid_1 ( u_slice1 east_out_valid ) ( u_drain link_west_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 287712 60060 ) ( 298080 * ) ;
    - link_valid_2 ( u_drain link_east_out_valid ) ( u_slice2 west_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 393984 60108 ) ( 404352 * ) ;
    - link_valid_3 ( u_slice2 east_out_valid ) ( u_slice3 west_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 531360 60156 ) ( 541728 * ) ;
    - cfg_enable ( u_slice0 cfg_enable ) ( u_slice3 cfg_enable ) + USE SIGNAL
      + ROUTED M6 ( 90000 108176 ) ( 610000 * ) ;
END NETS
END DESIGN
