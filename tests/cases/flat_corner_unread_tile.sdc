create_clock -name clk -period 1500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Revision 2 gives the hold budget of data_out at FF alone, so it has no
# value at the slow corner.
if {![info exists budget_revision]} {
  set budget_revision 2
}
if {![info exists budget_corner]} {
  set budget_corner fast
}
set input_budget [dict get {1 20 2 120} $budget_revision]
set output_minimum [dict get {1 -50 2 {fast -15}} $budget_revision]
if {$budget_revision == 2} {
  set output_minimum [dict get $output_minimum $budget_corner]
}
set_input_delay -clock clk -max $input_budget [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 200 [get_ports data_out]
set_output_delay -clock clk -min $output_minimum [get_ports data_out]
