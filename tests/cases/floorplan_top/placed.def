VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iwc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 660000 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 12182 BY 1 STEP 54 0 ;
ROW ROW_1100 asap7sc7p5t 1080 298650 N DO 12182 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_slice0 iwc_slice + FIXED ( 5040 177000 ) N ;
    - u_slice1 iwc_slice + FIXED ( 165040 177000 ) N ;
    - u_slice2 iwc_slice + FIXED ( 325040 177000 ) N ;
    - u_slice3 iwc_slice + FIXED ( 487040 177000 ) N ;
    - u_slice4 iwc_slice + FIXED ( 5040 20000 ) FS ;
    - u_slice5 iwc_slice + FIXED ( 165040 20000 ) FS ;
    - u_slice6 iwc_slice + FIXED ( 325040 20000 ) FS ;
    - u_slice7 iwc_slice + FIXED ( 485040 20000 ) N ;
    - u_credit SDFHx1_ASAP7_75t_R + PLACED ( 300024 150120 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( 0 -9 ) ( 72 9 ) + PLACED ( 36 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -9 ) ( 72 9 ) + PLACED ( 36 151000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -9 ) ( 72 9 ) + PLACED ( 36 152000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 72 ) + PLACED ( 200000 36 ) N ;
    - iw_valid + NET iw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 72 ) + PLACED ( 300000 36 ) N ;
    - iw_credit + NET iw_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 72 ) + PLACED ( 301000 36 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_credit CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - iw_valid ( PIN iw_valid ) ( u_credit D ) + USE SIGNAL ;
    - iw_credit ( u_credit QN ) ( PIN iw_credit ) + USE SIGNAL ;
END NETS
END DESIGN
