VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114048 919872 ) ;
ROW ROW_0 asap7sc7p5t 1080 3456 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 3726 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 3996 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 4266 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 4536 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 4806 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 5076 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 5346 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_tile0 tile + FIXED ( 11520 3456 ) N ;
    - u_tile1 tile + FIXED ( 11520 118656 ) N ;
    - u_tile2 tile + FIXED ( 11520 233856 ) N ;
    - u_tile3 tile + FIXED ( 11520 349056 ) N ;
    - u_tile4 tile + FIXED ( 11520 467136 ) N ;
    - u_tile5 tile + FIXED ( 11520 582336 ) N ;
    - u_tile6 tile + FIXED ( 11520 697536 ) N ;
    - u_tile7 tile + FIXED ( 11520 812736 ) N ;
    - spine_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 3456 ) N ;
    - spine_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 3726 ) FS ;
END COMPONENTS
PINS 1 ;
    - net_req_valid + NET net_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 384 12 )
      + PLACED ( 192 400000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 919872 ) ;
END SPECIALNETS
NETS 1 ;
    - net_req_valid ( PIN net_req_valid ) ( spine_0 A ) + USE SIGNAL
      + ROUTED M4 ( 192 400000 ) ( 2300 * )
      NEW M8 ( 2300 400000 ) ( * 3600 ) ;
END NETS
END DESIGN
