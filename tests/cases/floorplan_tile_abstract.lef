VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO tile
  CLASS BLOCK ;
  SIZE 98.496 BY 104.256 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.236 0.000 49.260 0.400 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.236 0.000 50.260 0.400 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.236 103.856 49.260 104.256 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.236 103.856 50.260 104.256 ;
    END
  END scan_out[1]
END tile
END LIBRARY
