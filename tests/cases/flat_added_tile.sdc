create_clock -name clk -period 1500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Revision 1 budgets data_out and revision 2, in force, does not yet.
if {![info exists budget_revision]} {
  set budget_revision 2
}
set_input_delay -clock clk -max 120 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
if {$budget_revision == 1} {
  set_output_delay -clock clk -max 200 [get_ports data_out]
  set_output_delay -clock clk -min -50 [get_ports data_out]
}
