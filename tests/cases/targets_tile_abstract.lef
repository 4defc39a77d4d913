VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 98.496 BY 103.68 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.2 0 49.224 0.384 ;
    END
  END scan_in[0]
END tile

END LIBRARY
