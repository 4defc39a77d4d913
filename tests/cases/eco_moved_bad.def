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
    - _13140_ NAND2x1_ASAP7_75t_L + PLACED ( 19224 44280 ) N ;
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
      NEW M2 ( 20601 47835 ) VIA23
      NEW M2 ( 20601 42309 ) VIA23
      NEW M1 ( 20050 53001 ) VIA12
      NEW M1 ( 20223 42309 ) VIA12 ;
    - _05042_ ( _13140_ Y ) ( eco_bank0_ce_hold A ) + USE SIGNAL
      + ROUTED M3 ( 20061 42543 ) ( * 44361 )
      NEW M2 ( 19467 44361 ) ( 20061 * )
      NEW M2 ( 20061 42543 ) ( 20223 * )
      NEW M2 ( 20061 44361 ) VIA23
      NEW M2 ( 20061 42543 ) VIA23
      NEW M1 ( 19467 44361 ) VIA12
      NEW M1 ( 20223 42543 ) VIA12 ;
    - _05129_ ( g_bank\[0\].u_bank.u_ram wd_in[60] ) ( _13227_ Y ) + USE SIGNAL
      + ROUTED M4 ( 17788 37476 ) ( 17901 * )
      NEW M3 ( 17901 42660 ) ( * 43119 )
      NEW M3 ( 17901 37476 ) ( * 42345 )
      NEW M3 ( 17865 42345 ) ( * 42660 )
      NEW M3 ( 17469 43119 ) ( * 50031 )
      NEW M2 ( 17469 50031 ) ( 18171 * )
      NEW M2 ( 17469 43119 ) ( 17901 * )
      NEW M2 ( 17865 42660 ) ( 17901 * )
      NEW M2 ( 17865 42345 ) ( 17901 * )
      NEW M3 ( 17901 37476 ) VIA34
      NEW M2 ( 17469 50031 ) VIA23
      NEW M2 ( 17901 43119 ) VIA23
      NEW M2 ( 17469 43119 ) VIA23
      NEW M2 ( 17901 42660 ) VIA23
      NEW M2 ( 17865 42660 ) VIA23
      NEW M2 ( 17901 42345 ) VIA23
      NEW M2 ( 17865 42345 ) VIA23
      NEW M1 ( 18171 50031 ) VIA12 ;
    - clknet_bank_0 ( clkbuf_bank_0 Y ) ( g_bank\[0\].u_bank.u_ram clk ) + USE CLOCK
      + ROUTED M2 ( 21249 42741 ) RECT ( 5 -9 23 9 ) 
      NEW M4 ( 17788 42756 ) ( 21249 * )
      NEW M3 ( 21249 42741 ) ( * 42756 )
      NEW M3 ( 21249 42756 ) VIA34
      NEW M2 ( 21249 42741 ) VIA23
      NEW M1 ( 21249 42741 ) VIA12 ;
    - eco_bank0_ce_in ( eco_bank0_ce_hold Y ) ( g_bank\[0\].u_bank.u_ram ce_in ) + USE SIGNAL
      + ROUTED M4 ( 17788 42468 ) ( 17901 * )
      NEW M3 ( 17901 42435 ) ( * 42468 )
      NEW M2 ( 17901 42435 ) ( 20304 * )
      NEW M3 ( 17901 42468 ) VIA34
      NEW M2 ( 17901 42435 ) VIA23
      NEW M1 ( 20304 42435 ) VIA12 ;
    - eco_bank0_scan_en_n ( eco_bank0_scan_en_inverter Y ) ( eco_bank0_ce_hold B ) ( eco_bank0_we_hold B ) + USE SIGNAL
      + ROUTED M3 ( 20133 42579 ) ( * 42705 )
      NEW M3 ( 20133 42309 ) ( * 42579 )
      NEW M2 ( 20133 42705 ) ( 20223 * )
      NEW M2 ( 20115 42579 ) ( 20133 * )
      NEW M2 ( 20115 42309 ) ( 20133 * )
      NEW M2 ( 20133 42705 ) VIA23
      NEW M2 ( 20133 42579 ) VIA23
      NEW M2 ( 20133 42309 ) VIA23
      NEW M1 ( 20223 42705 ) VIA12
      NEW M1 ( 20115 42579 ) VIA12
      NEW M1 ( 20115 42309 ) VIA12 ;
    - eco_bank0_we_in ( eco_bank0_we_hold Y ) ( g_bank\[0\].u_bank.u_ram we_in ) + USE SIGNAL
      + ROUTED M4 ( 17788 42180 ) ( 17973 * )
      NEW M3 ( 17973 42165 ) ( * 42180 )
      NEW M2 ( 17973 42165 ) ( 20304 * )
      NEW M3 ( 17973 42180 ) VIA34
      NEW M2 ( 17973 42165 ) VIA23
      NEW M1 ( 20304 42165 ) VIA12 ;
END NETS
END DESIGN
