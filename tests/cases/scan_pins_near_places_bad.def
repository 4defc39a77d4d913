VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 4166 STEP 48 LAYER M4 ;
COMPONENTS 9 ;
    - clock_trunk BUFx4_ASAP7_75t_L + PLACED ( 2160 100080 ) N ;
    - ring_clock_trunk BUFx4_ASAP7_75t_L + PLACED ( 2160 19980 ) N ;
    - u_tile0 tile + FIXED ( 12000 5040 ) N ;
    - spine.a$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 179280 ) N ;
    - spine.b$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 149580 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 6480 149580 ) N ;
    - spine.c$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 141480 ) N ;
    - master.a$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 19980 ) N ;
    - scan_out_inverter_2 INVx1_ASAP7_75t_L + PLACED ( 6480 19980 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 100032 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 6048 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 5760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 141612 ) N ;
    - scan_out[1] + NET c_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 149760 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 20160 ) N ;
END PINS
NETS 8 ;
    - tile_out[0] ( u_tile0 scan_out[0] ) ( spine.a$_DFF_P_ SI ) + USE SIGNAL ;
    - tile_out[1] ( u_tile0 scan_out[1] ) ( spine.c$_DFF_P_ SI ) + USE SIGNAL ;
    - tile_out[2] ( u_tile0 scan_out[2] ) ( master.a$_DFF_P_ SI ) + USE SIGNAL ;
    - a_q ( spine.a$_DFF_P_ QN ) ( spine.b$_DFF_P_ SI ) ( spine.b$_DFF_P_ D ) + USE SIGNAL ;
    - b_q ( spine.b$_DFF_P_ QN ) ( spine.a$_DFF_P_ D ) ( scan_out_buffer_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2250 149715 ) ( 6570 * )
      NEW M2 ( 2250 149715 ) ( * 179415 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL
      + ROUTED M4 ( 192 141612 ) ( 6570 * )
      NEW M3 ( 6570 141612 ) ( * 149715 ) ;
    - c_q ( PIN scan_out[1] ) ( spine.c$_DFF_P_ QN ) ( spine.c$_DFF_P_ D ) + USE SIGNAL ;
    - m_q ( master.a$_DFF_P_ QN ) ( master.a$_DFF_P_ D ) ( scan_out_inverter_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_inverter_2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
