VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO iwc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 118 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 74.000 0.000 74.024 0.100 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.000 0.000 75.024 0.100 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.000 0.000 76.024 0.100 ;
    END
  END scan_out[0]
END iwc_slice
END LIBRARY
