VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iwc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2737 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 1080 118530 FS DO 2737 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_data0 fakeram_256x128 + FIRM ( 1080 34920 ) N ;
    - u_data1 fakeram_256x128 + FIRM ( 19800 34920 ) N ;
    - u_data2 fakeram_256x128 + FIRM ( 60000 34920 ) N ;
    - u_data3 fakeram_256x128 + FIRM ( 80000 34920 ) N ;
    - u_parity fakeram_256x64 + FIRM ( 100000 76920 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 37000 50000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 50004 9990 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 52002 9990 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 54000 9990 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 40000 36 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 41000 36 ) N ;
    - scan_out[0] + NET s2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 42000 36 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 43000 36 ) N ;
    - wr_be[0] + NET wr_be[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 50000 36 ) N ;
    - push_valid + NET push_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -72 ) ( 9 0 ) + PLACED ( 45000 119964 ) N ;
    - init_done + NET init_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -9 0 ) ( 9 72 ) + PLACED ( 46000 36 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT + LAYER M6 ( -144 0 ) ( 144 1000 ) + FIXED ( 1500 60000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - s1 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - s2 ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - wr_data[0] ( PIN wr_data[0] ) ( u_buf A ) + USE SIGNAL ;
    - n1 ( u_buf Y ) ( f0 D ) + USE SIGNAL ;
END NETS
END DESIGN
