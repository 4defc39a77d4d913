VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - cell_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - cell_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - cell_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - cell_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - cell_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - cell_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - cell_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - cell_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - cell_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - cell_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - cell_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - cell_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - cell_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - cell_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - cell_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - cell_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - cell_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) FS ;
    - cell_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1890 ) FS ;
    - cell_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) FS ;
    - cell_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1890 ) FS ;
    - cell_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - cell_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - cell_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - cell_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - cell_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - cell_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
    - cell_26 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - cell_27 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
END COMPONENTS
END DESIGN
