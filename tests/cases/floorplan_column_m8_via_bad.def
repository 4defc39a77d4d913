VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116352 916992 ) ;
ROW ROW_0 asap7sc7p5t 1152 1152 N DO 2112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1152 915570 N DO 2112 BY 1 STEP 54 0 ;
VIAS 1 ;
- VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 9 ;
- u_scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 2232 1152 ) N ;
- u_tile0 tile + FIXED ( 12672 1152 ) N ;
- u_tile1 tile + FIXED ( 12672 116928 ) N ;
- u_tile2 tile + FIXED ( 12672 232704 ) N ;
- u_tile3 tile + FIXED ( 12672 348480 ) N ;
- u_tile4 tile + FIXED ( 12672 464256 ) N ;
- u_tile5 tile + FIXED ( 12672 580032 ) N ;
- u_tile6 tile + FIXED ( 12672 695808 ) N ;
- u_tile7 tile + FIXED ( 12672 811584 ) N ;
END COMPONENTS
PINS 17 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 458496 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 459496 ) N ;
- net_req_valid + NET net_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 457496 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 20000 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 21000 ) N ;
- scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 22000 ) N ;
- scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 23000 ) N ;
- scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 24000 ) N ;
- scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 192 25000 ) N ;
- arr_ld0_valid\[0\] + NET arr_ld0_valid\[0\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 53280 ) N ;
- arr_ld0_valid\[1\] + NET arr_ld0_valid\[1\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 169056 ) N ;
- arr_ld0_valid\[2\] + NET arr_ld0_valid\[2\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 284832 ) N ;
- arr_ld0_valid\[3\] + NET arr_ld0_valid\[3\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 400608 ) N ;
- arr_ld0_valid\[4\] + NET arr_ld0_valid\[4\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 516384 ) N ;
- arr_ld0_valid\[5\] + NET arr_ld0_valid\[5\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 632160 ) N ;
- arr_ld0_valid\[6\] + NET arr_ld0_valid\[6\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 747936 ) N ;
- arr_ld0_valid\[7\] + NET arr_ld0_valid\[7\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -192 -12 ) ( 192 12 )
    + PLACED ( 116160 863712 ) N ;
END PINS
NETS 19 ;
- scan_in\[0\] ( PIN scan_in\[0\] ) ( u_scan_buffer A ) + USE SIGNAL
  + ROUTED M1 ( 2259 1287 ) VIA12
  NEW M2 ( 2259 1287 ) ( 2376 * ) VIA23
  NEW M3 ( 2376 1287 ) ( * 22000 ) VIA34
  NEW M4 ( 192 22000 ) ( 2376 * )
  NEW M1 ( 2259 1287 ) RECT ( -9 -40 9 40 ) ;
- scan_buffered ( u_scan_buffer Y ) ( u_tile0 scan_in\[0\] ) + USE SIGNAL
  + ROUTED M1 TAPER ( 2475 1287 ) VIA12
  NEW M2 ( 2475 1287 ) ( 2592 * )
  NEW M2 ( 2592 1287 ) RECT ( -9 -9 9 9 )
  NEW M2 ( 2592 1287 ) VIA23_1_3_36_36
  NEW M3 ( 2592 1287 ) ( * 1440 ) VIA34
  NEW M4 ( 2592 1440 ) ( 61920 * ) VIA45 ;
- chain0_0 ( u_tile0 scan_out\[0\] ) ( u_tile1 scan_in\[0\] ) ;
- chain0_1 ( u_tile1 scan_out\[0\] ) ( u_tile2 scan_in\[0\] ) ;
- chain0_2 ( u_tile2 scan_out\[0\] ) ( u_tile3 scan_in\[0\] ) ;
- chain0_3 ( u_tile3 scan_out\[0\] ) ( u_tile4 scan_in\[0\] ) ;
- chain0_4 ( u_tile4 scan_out\[0\] ) ( u_tile5 scan_in\[0\] ) ;
- chain0_5 ( u_tile5 scan_out\[0\] ) ( u_tile6 scan_in\[0\] ) ;
- chain0_6 ( u_tile6 scan_out\[0\] ) ( u_tile7 scan_in\[0\] ) ;
- scan_out\[0\] ( PIN scan_out\[0\] ) ( u_tile7 scan_out\[0\] ) + USE SIGNAL
  + ROUTED M5 ( 61920 915700 ) VIA56
  NEW M6 ( 61920 915700 ) ( 6000 * ) VIA67
  NEW M7 ( 6000 915700 ) ( * 24000 ) VIA67 ( 3000 * ) VIA56
  NEW M4 ( 3000 24000 ) VIA45
  NEW M4 ( 192 24000 ) ( 3000 * )
  NEW M7 ( 6000 24000 ) VIA78 ;
- scan_in\[1\] ( PIN scan_in\[1\] ) ( u_tile0 scan_in\[1\] ) ;
- chain1_0 ( u_tile0 scan_out\[1\] ) ( u_tile1 scan_in\[1\] ) ;
- chain1_1 ( u_tile1 scan_out\[1\] ) ( u_tile2 scan_in\[1\] ) ;
- chain1_2 ( u_tile2 scan_out\[1\] ) ( u_tile3 scan_in\[1\] ) ;
- chain1_3 ( u_tile3 scan_out\[1\] ) ( u_tile4 scan_in\[1\] ) ;
- chain1_4 ( u_tile4 scan_out\[1\] ) ( u_tile5 scan_in\[1\] ) ;
- chain1_5 ( u_tile5 scan_out\[1\] ) ( u_tile6 scan_in\[1\] ) ;
- chain1_6 ( u_tile6 scan_out\[1\] ) ( u_tile7 scan_in\[1\] ) ;
- scan_out\[1\] ( PIN scan_out\[1\] ) ( u_tile7 scan_out\[1\] ) ;
END NETS
END DESIGN
