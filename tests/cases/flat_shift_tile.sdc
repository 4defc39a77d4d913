create_clock -name clk -period 1500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {![info exists budget_revision]} {
  set budget_revision 2
}
source [file join [file dirname [info script]] flat_shift_budget_rev$budget_revision.sdc]
