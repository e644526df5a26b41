VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iwc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 686160 343080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 12665 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ingress.in_data[0] SDFHx1_ASAP7_75t_R + PLACED ( 5022 171180 ) N ;
    - u_ingress.fifo[2].entry[200] SDFHx1_ASAP7_75t_R + PLACED ( 412020 143100 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -9 ) ( 42 9 ) + PLACED ( 42 174012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -9 ) ( 42 9 ) + PLACED ( 42 173916 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -9 ) ( 42 9 ) + PLACED ( 42 172284 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -9 ) ( 42 9 ) + PLACED ( 42 172380 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_ingress.in_data[0] CLK ) ( u_ingress.fifo[2].entry[200] CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ingress.in_data[0] SE ) ( u_ingress.fifo[2].entry[200] SE ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_ingress.in_data[0] SI ) + USE SIGNAL ;
    - chain_link ( u_ingress.in_data[0] QN ) ( u_ingress.fifo[2].entry[200] SI ) + USE SIGNAL ;
    - scan_out[32] ( u_ingress.fifo[2].entry[200] QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
END NETS
END DESIGN
