set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set outline_grid 0.576
set tile_utilization 0.56
set macro_halo 1.000
set macro_pin_halo 2.000
set tile_signal_layers M1-M6
set column_signal_layers M2-M7
