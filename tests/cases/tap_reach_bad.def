VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 498960 3240 ) ;
ROW ROW_0_0 asap7sc7p5t 1080 1080 N DO 9200 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 1080 1350 FS DO 4500 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 247320 1350 FS DO 1940 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 355320 1350 FS DO 1940 BY 1 STEP 54 0 ;
ROW ROW_1_3 asap7sc7p5t 463320 1350 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 1080 1620 N DO 4500 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 247320 1620 N DO 4640 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 1080 1890 FS DO 9200 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - TAP_0_600 TAPCELL_ASAP7_75t_L + FIXED ( 33480 1080 ) N ;
    - TAP_2_600 TAPCELL_ASAP7_75t_L + FIXED ( 33480 1620 ) N ;
    - TAP_3_600 TAPCELL_ASAP7_75t_L + FIXED ( 33480 1890 ) FS ;
    - TAP_0_2300 TAPCELL_ASAP7_75t_L + FIXED ( 125280 1080 ) N ;
    - TAP_2_2900 TAPCELL_ASAP7_75t_L + FIXED ( 157680 1620 ) N ;
    - TAP_0_4250 TAPCELL_ASAP7_75t_L + FIXED ( 230580 1080 ) N ;
    - TAP_3_4250 TAPCELL_ASAP7_75t_L + FIXED ( 230580 1890 ) FS ;
    - TAP_2_4600 TAPCELL_ASAP7_75t_L + FIXED ( 249480 1620 ) N ;
    - TAP_0_6530 TAPCELL_ASAP7_75t_L + FIXED ( 353700 1080 ) N ;
    - TAP_2_6530 TAPCELL_ASAP7_75t_L + FIXED ( 353700 1620 ) N ;
    - TAP_3_6530 TAPCELL_ASAP7_75t_L + FIXED ( 353700 1890 ) FS ;
    - TAP_1_8600 TAPCELL_ASAP7_75t_L + FIXED ( 465480 1350 ) FS ;
    - TAP_3_8600 TAPCELL_ASAP7_75t_L + FIXED ( 465480 1890 ) FS ;
    - own_row_a BUFx2_ASAP7_75t_L + PLACED ( 36180 1080 ) N ;
    - shared_near BUFx2_ASAP7_75t_L + PLACED ( 38880 1350 ) FS ;
    - shared_limit INVx2_ASAP7_75t_L + PLACED ( 3510 1350 ) FS ;
    - shared_past_limit INVx2_ASAP7_75t_L + PLACED ( 63504 1350 ) FS ;
    - one_well NAND2x1_ASAP7_75t_L + PLACED ( 125280 1350 ) FS ;
    - own_row_b BUFx2_ASAP7_75t_L + PLACED ( 160380 1620 ) N ;
    - top_row NAND2x1_ASAP7_75t_L + PLACED ( 157680 1890 ) FS ;
    - own_row_c DFFHQNx1_ASAP7_75t_L + PLACED ( 233280 1080 ) N ;
    - across_cut BUFx2_ASAP7_75t_L + PLACED ( 241380 1350 ) FS ;
    - tap_piece_west INVx2_ASAP7_75t_L + PLACED ( 349380 1350 ) FS ;
    - tap_piece_east INVx2_ASAP7_75t_L + PLACED ( 357480 1350 ) FS ;
    - cell_piece BUFx2_ASAP7_75t_L + PLACED ( 457380 1620 ) N ;
END COMPONENTS
END DESIGN
