create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
