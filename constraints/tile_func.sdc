# CLOCKS
set core_period 1111
set ring_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# TEST CONTROLS
# Functional mode holds scan_en and scan_mode low, which keeps the reset
# synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] tile.sdc]

# PORT BUDGETS
# Revision 2 is in force. A session that sets budget_revision before reading
# this file gets that revision instead, as the flat budget report does for
# revision 1.
if {![info exists budget_revision]} {
  set budget_revision 2
}
# A few output minima of revision 2 are wider at SS, where the column's
# capture registers lag the tile's further than at FF. The sign-off's slow
# corner takes them, and every other session the FF values. Flat timing
# sets budget_corner itself.
if {![info exists budget_corner]} {
  set budget_corner fast
  if {([info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "slow")
      || ([info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow")} {
    set budget_corner slow
  }
}
source [file join [file dirname [info script]] tile_budget_rev$budget_revision.sdc]
