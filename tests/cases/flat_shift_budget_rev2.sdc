# The column's register needs about 100 ps to launch, so 90 ps is too short.
set_input_delay -clock clk -max 90 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 200 [get_ports data_out]
set_output_delay -clock clk -min -50 [get_ports data_out]
