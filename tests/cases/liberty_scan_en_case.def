VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liberty_scan_en_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
- u_clock BUFx4f_ASAP7_75t_L + PLACED ( 3000 10800 ) N ;
- u_enable BUFx2_ASAP7_75t_L + PLACED ( 3000 8100 ) N ;
- u_input BUFx2_ASAP7_75t_L + PLACED ( 3000 5400 ) N ;
- u_scan BUFx2_ASAP7_75t_L + PLACED ( 3000 2700 ) N ;
- u_capture SDFHx1_ASAP7_75t_L + PLACED ( 8000 5400 ) N ;
- u_launch SDFHx1_ASAP7_75t_L + PLACED ( 8000 13500 ) N ;
- u_output BUFx2_ASAP7_75t_L + PLACED ( 15000 13500 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 10800 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 8100 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 5400 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 2700 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 19808 13500 ) N ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( u_clock A ) ;
- clk_leaf ( u_clock Y ) ( u_capture CLK ) ( u_launch CLK ) ;
- scan_en ( PIN scan_en ) ( u_enable A ) ;
- enable ( u_enable Y ) ( u_capture SE ) ( u_launch SE ) ;
- data_in ( PIN data_in ) ( u_input A ) ;
- data_mid ( u_input Y ) ( u_capture D ) ;
- scan_in ( PIN scan_in ) ( u_scan A ) ;
- scan_mid ( u_scan Y ) ( u_capture SI ) ;
- q_capture ( u_capture QN ) ( u_launch D ) ( u_launch SI ) ;
- q_launch ( u_launch QN ) ( u_output A ) ;
- data_out ( u_output Y ) ( PIN data_out ) ;
END NETS
END DESIGN
