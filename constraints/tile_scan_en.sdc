# CLOCKS
# scan_en changes between the tester's shift and capture edges, and the
# tester runs both clocks at 10 ns for shift and capture alike.
set core_period 10000
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# TEST CONTROLS
# Only scan_mode is held, at its test value, which bypasses the reset
# synchronizers. scan_en is left free, so that its paths to the scan flops,
# the clock gates' test enables and the banks are timed as data.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] tile.sdc]

# PORT BUDGETS
# Every port but scan_en keeps its shift budget, because both clocks run as in
# shift. The shift revisions hold the row of scan_en, which only this mode
# times.
if {![info exists budget_revision]} {
  set budget_revision 2
}
if {![info exists budget_corner]} {
  set budget_corner fast
  if {([info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "slow")
      || ([info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow")} {
    set budget_corner slow
  }
}
source [file join [file dirname [info script]] tile_shift_budget_rev$budget_revision.sdc]
