VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 10260 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_near.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - g1 NAND2x1_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - spare_c0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - spare_c0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9180 1350 ) FS ;
    - spare_c0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - spare_c0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10260 1350 ) FS ;
    - spare_c0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
    - spare_c0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 9504 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 8000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 3000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 15000 250 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_near.q_reg CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( g1 A ) ( g1 B ) + USE SIGNAL ;
    - data_1 ( g1 Y ) ( u_near.q_reg D ) ( u_near.q_reg SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_near.q_reg SI ) + USE SIGNAL ;
    - scan_1 ( u_near.q_reg QN ) ( PIN scan_out ) + USE SIGNAL ;
    - spare_c0_hi ( spare_c0_tiehi H ) ( spare_c0_nand2_0 A ) ( spare_c0_nand2_0 B )
      ( spare_c0_nand2_1 A ) ( spare_c0_nand2_1 B ) + USE SIGNAL ;
    - spare_c0_lo ( spare_c0_tielo L ) ( spare_c0_inv_0 A ) ( spare_c0_flop_0 D ) ( spare_c0_flop_0 SI )
      ( spare_c0_flop_0 SE ) ( spare_c0_flop_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
