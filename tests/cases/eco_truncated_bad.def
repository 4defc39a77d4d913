VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96192 103680 ) ;
ROW ROW_150_2 asap7sc7p5t 19818 41580 N DO 1041 BY 1 STEP 54 0 ;
ROW ROW_151_2 asap7sc7p5t 19818 41850 FS DO 1041 BY 1 STEP 54 0 ;
ROW ROW_152_2 asap7sc7p5t 19818 42120 N DO 1041 BY 1 STEP 54 0 ;
ROW ROW_153_2 asap7sc7p5t 19818 42390 FS DO 1041 BY 1 STEP 54 0 ;
ROW ROW_154_2 asap7sc7p5t 19818 42660 N DO 1041 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - FILLER_151_347 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19818 41850 ) FS ;
    - FILLER_151_349 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19926 41850 ) FS ;
    - FILLER_151_351 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20034 41850 ) FS ;
    - FILLER_151_353 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20142 41850 ) FS ;
    - FILLER_151_355 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20250 41850 ) FS ;
    - FILLER_151_357 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20358 41850 ) FS ;
    - FILLER_151_359 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20466 41850 ) FS ;
    - FILLER_151_361 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20574 41850 ) FS ;
    - FILLER_152_347 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19818 42120 ) N ;
    - FILLER_152_349 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19926 42120 ) N ;
    - FILLER_152_351 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 20034 42120 ) N ;
    - FILLER_152_358 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20412 42120 ) N ;
    - FILLER_152_360 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20520 42120 ) N ;
    - FILLER_153_347 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19818 42390 ) FS ;
    - FILLER_153_349 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19926 42390 ) FS ;
    - FILLER_153_351 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 20034 42390 ) FS ;
    - FILLER_153_358 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20412 42390 ) FS ;
    - FILLER_153_360 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20520 42390 ) FS ;
    - FILLER_154_347 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19818 42660 ) N ;
    - FILLER_154_349 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19926 42660 ) N ;
    - FILLER_154_351 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 20034 42660 ) N ;
    - FILLER_154_355 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 20250 42660 ) N ;
    - _13132_ AO21x1_ASAP7_75t_L + PLACED ( 19764 52920 ) N ;
    - _13140_ NAND2x1_ASAP7_75t_L + PLACED ( 19170 44280 ) N ;
    - _13227_ AO32x1_ASAP7_75t_L + PLACED ( 18144 49950 ) FS ;
    - clkbuf_bank_0 BUFx12f_ASAP7_75t_L + PLACED ( 20304 42660 ) N ;
    - eco_bank0_ce_hold AND2x2_ASAP7_75t_L + PLACED ( 20088 42390 ) FS ;
    - eco_bank0_scan_en_inverter INVx1_ASAP7_75t_L + PLACED ( 20088 42660 ) N ;
    - eco_bank0_we_hold AND2x2_ASAP7_75t_L + PLACED ( 20088 42120 ) N ;
    - g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 7 ;
    - _05034_ ( _13132_ Y ) ( eco_bank0_we_hold A ) + USE SIGNAL
      + ROUTED M4 ( 20025 51828 ) ( 20637 * )
      NEW M3 ( 20637 47835 ) ( * 51828 )
      NEW M3 ( 20601 42309 ) ( * 47835 )
      NEW M3 ( 20025 51828 ) ( * 53001 )
      NEW M2 ( 20025 53001 ) ( 20050 * )
      NEW M2 ( 20601 47835 ) ( 20637 * )
      NEW M2 ( 20223 42309 ) ( 20601 * )
      NEW M3 ( 20637 51828 ) VIA34
      NEW M3 ( 20025 51828 ) VIA34
      NEW M2 ( 20025 53001 ) VIA23
      NEW M2 ( 20637 47835 ) VIA23
