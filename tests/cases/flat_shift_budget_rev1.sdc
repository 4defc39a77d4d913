set_input_delay -clock clk -max 750 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 750 [get_ports data_out]
set_output_delay -clock clk -min -50 [get_ports data_out]
