VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52164 102060 ) ;
ROW ROW_0 asap7sc7p5t 17800 1080 N DO 307 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 17800 100710 FS DO 307 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_bank0 fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
- u_bank1 fakeram_256x64 + FIXED ( 1080 58980 ) N ;
- u_bank2 fakeram_256x64 + FIXED ( 34364 1080 ) N ;
- u_bank3 fakeram_256x64 + FIXED ( 34364 58980 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 21060 10260 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 21060 90180 ) N ;
- u_sync.stage\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 29106 10260 ) N ;
- u_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 29106 90180 ) N ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 29106 50220 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 26082 30240 ) N ;
- u_stray BUFx2_ASAP7_75t_L + PLACED ( 18360 20250 ) N ;
END COMPONENTS
PINS 14 ;
- gather_req_valid + NET gather_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 50030 ) N ;
- fill_req_valid + NET fill_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 51030 ) N ;
- tile_id\[0\] + NET tile_id\[0\] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 52030 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 53030 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 54030 ) N ;
- arr_ld0_valid + NET arr_ld0_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 51972 49030 ) N ;
- arr_ld1_valid + NET arr_ld1_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 51972 51030 ) N ;
- arr_st_valid + NET arr_st_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 28082 101868 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 25082 192 ) N ;
- scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 26082 192 ) N ;
- scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 27082 192 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 25082 101868 ) N ;
- scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 26082 101868 ) N ;
- scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -192 ) ( 12 192 )
    + PLACED ( 27082 101868 ) N ;
END PINS
NETS 8 ;
- scan_in\[0\] ( PIN scan_in\[0\] ) ( u_flop0 SI ) ;
- chain0_1 ( u_flop0 QN ) ( u_flop1 SI ) ;
- scan_in\[1\] ( PIN scan_in\[1\] ) ( u_sync.stage\[0\] SI ) ;
- chain1_1 ( u_sync.stage\[0\] QN ) ( u_buffer A ) ;
- chain1_2 ( u_buffer Y ) ( u_flop3 SI ) ;
- scan_out\[1\] ( PIN scan_out\[1\] ) ( u_flop3 QN ) ;
- scan_out\[0\] ( PIN scan_out\[0\] ) ;
- arr_ld0_valid ( PIN arr_ld0_valid ) ( u_flop1 QN )
  + ROUTED M7 ( 40000 50000 ) ( 52000 * ) ;
END NETS
END DESIGN
