create_clock -name clk -period 1500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Revision 1 gives data_in 20 ps, less than the column's launch takes, and
# revision 2 the 120 ps that it needs.
if {![info exists budget_revision]} {
  set budget_revision 2
}
set input_budget [dict get {1 20 2 120} $budget_revision]
set_input_delay -clock clk -max $input_budget [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 200 [get_ports data_out]
set_output_delay -clock clk -min -50 [get_ports data_out]
