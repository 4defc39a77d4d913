create_clock -name clk -period 1500 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_input_delay -clock clk 100 [get_ports data_in*]
set_output_delay -clock clk 0 [get_ports data_out*]
