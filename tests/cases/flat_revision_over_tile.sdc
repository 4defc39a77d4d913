create_clock -name clk -period 1500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Revision 2 raises the data_in budget to 60 ps, still less than the
# column's launch takes.
if {![info exists budget_revision]} {
  set budget_revision 2
}
set input_budget [dict get {1 20 2 60} $budget_revision]
set_input_delay -clock clk -max $input_budget [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 200 [get_ports data_out]
set_output_delay -clock clk -min -50 [get_ports data_out]
