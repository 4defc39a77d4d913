VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO clock_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.368 BY 10.368 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.160 0.384 5.184 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 6.120 0.384 6.144 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 9.984 5.160 10.368 5.184 ;
    END
  END q
END clock_block
END LIBRARY
