VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - _100_ AO22x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_buffer7 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_fifo.count_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - net_mux ( _100_ Y ) ( hold1 A ) ;
    - net_hold ( hold1 Y ) ( u_fifo.count_q$_DFF_P_ D ) ;
END NETS
END DESIGN
