VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO column
  FOREIGN column 0 0 ;
  CLASS BLOCK ;
  SIZE 111.744 BY 921.6 ;
  PIN arr_array_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.36 60.744 111.744 60.768 ;
    END
  END arr_array_ready[0]
  PIN arr_ld0_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.36 54.216 111.744 54.24 ;
    END
  END arr_ld0_valid[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 453.768 0.384 453.792 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.688 0.384 59.712 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.88 0.384 59.904 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 710.76 0.384 710.784 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 693.192 0.384 693.216 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  109.44 1.071 111.04 920.439 ;
        RECT  97.92 1.071 99.52 920.439 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  106.84 1.071 108.44 920.439 ;
        RECT  95.32 1.071 96.92 920.439 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 111.744 921.6 ;
    LAYER LVTP ;
     RECT  0 0 111.744 921.6 ;
    LAYER RVTN ;
     RECT  0 0 111.744 921.6 ;
    LAYER RVTP ;
     RECT  0 0 111.744 921.6 ;
    LAYER SLVTN ;
     RECT  0 0 111.744 921.6 ;
    LAYER SLVTP ;
     RECT  0 0 111.744 921.6 ;
    LAYER M1 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M2 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M3 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M4 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M5 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M6 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M7 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M8 ;
     RECT  0 0 111.744 921.6 ;
    LAYER M9 ;
     RECT  0 0 111.744 921.6 ;
  END
END column
END LIBRARY
