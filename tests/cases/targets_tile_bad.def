VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - slow_0 INVx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - slow_1 INVx1_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - slow_2 INVx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - slow_3 INVx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 384 )
      + PLACED ( 10000 192 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 17280 1080 )
      NEW M6 500 + SHAPE STRIPE ( 5000 1080 ) ( 5000 3780 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( fast_0 A ) + USE SIGNAL
      + ROUTED M2 ( 10000 192 ) ( * 1215 )
      NEW M7 ( 10000 1215 ) ( 2200 * ) ;
    - link ( fast_0 Y ) ( slow_0 A ) + USE SIGNAL
      + ROUTED M1 ( 2200 1200 ) ( * 1400 ) ;
END NETS
END DESIGN
