create_clock -name clk -period 1500 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# The column's input registers need their data 86 ps after the clock edge at
# SS and 41 ps after it at FF, so this input delay misses hold at SS alone.
set_input_delay -clock clk 70 [get_ports data_in*]
set_output_delay -clock clk 0 [get_ports data_out*]
