VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 12 ;
- u_root BUFx4f_ASAP7_75t_L + PLACED ( 5000 20000 ) N ;
- u_left BUFx4f_ASAP7_75t_L + PLACED ( 10000 30000 ) N ;
- u_right BUFx4f_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
- u_gate ICGx1_ASAP7_75t_R + PLACED ( 16000 8100 ) N ;
- u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 32400 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 29700 ) N ;
- u_flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 10800 ) N ;
- u_flop3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 8100 ) N ;
- u_ring_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 2700 ) N ;
- u_ring_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 2700 ) N ;
- u_ring_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 5400 ) N ;
- u_block clock_block + FIXED ( 25000 20000 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 20000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 2700 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 14000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 12000 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -192 ) ( 12 192 )
    + PLACED ( 192 16000 ) N ;
END PINS
NETS 10 ;
- clk ( PIN clk ) ( u_root A ) ;
- clk_root ( u_root Y ) ( u_left A ) ( u_right A ) ;
- clk_left ( u_left Y ) ( u_flop0 CLK ) ( u_flop1 CLK ) ;
- clk_right ( u_right Y ) ( u_flop2 CLK ) ( u_gate CLK ) ( u_block clk ) ;
- clk_gated ( u_gate GCLK ) ( u_flop3 CLK ) ;
- ring_clk ( PIN ring_clk ) ( u_ring_buffer A ) ;
- ring_leaf ( u_ring_buffer Y ) ( u_ring_flop0 CLK ) ( u_ring_flop1 CLK ) ;
- enable ( PIN enable ) ( u_gate ENA ) ;
- scan_en ( PIN scan_en ) ( u_gate SE ) ;
- data_in ( PIN data_in ) ( u_flop0 D ) ( u_flop1 D ) ( u_flop2 D ) ( u_flop3 D ) ( u_ring_flop0 D ) ( u_ring_flop1 D ) ( u_block d ) ;
END NETS
END DESIGN
