create_clock -name clk -period 1500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The column's register needs about 100 ps to launch, so 20 ps is too short.
set_input_delay -clock clk -max 20 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 200 [get_ports data_out]
set_output_delay -clock clk -min -50 [get_ports data_out]

# Flat timing has no reading of clock groups.
set_clock_groups -asynchronous -group clk
