create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {![info exists ::skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# Functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]
set_load 5 [get_ports data_out]
set_input_delay -clock clk -max 5000 [get_ports {data_in scan_in}]
set_input_delay -clock clk -min 0 [get_ports {data_in scan_in}]
set_output_delay -clock clk -max 5000 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
