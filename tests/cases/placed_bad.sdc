create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {scan_in[0]}]
# A pattern that matches no cell of the layout.
set_false_path -from [get_cells u_missing*]
