source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# ECO ON THE ROUTED COLUMN
# The detailed router takes some nets from the spine to the east strip far
# round the crowded channels between tiles, over the tiles on M7: one such
# net ran 349 um for an 81 um span and reached 482 ps of slew against the
# 320 ps limit at SS, where the global route's wires had estimated 77 ps.
# Only the extracted wires show this, so slew and capacitance are judged
# here on them, and any pin over its limit is repaired on the routed
# database, which is then routed and extracted again. A database with no pin
# over a limit passes through unchanged.
set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $column_signal_layers -clock $column_clock_layers

# The repair is a command of the layout tool's own, set in its hook for this
# stage beside its other files, with the settings of the route stage's hook.
set eco_repair {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/column_route.tcl
  source $::env(LAYOUT_HOOKS)/column_eco.tcl
  source $::env(LAYOUT_HOOKS)/extraction.tcl
}

proc limit_violations {file} {
  extract_for_timing
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
  close $channel
  return $count
}

# The sign-off's extraction read up to 2% more slew than the flow's (run
# 034: 326.4 ps at u_crossbar.station_data[442]/D against the libraries'
# 320 ps, where the flow's read less), so the repair aims 5% under the
# limit, and only the limit itself must hold after it.
set_max_transition [expr {0.95 * $column_data_slew_limit}] [current_design]
set before [limit_violations $::env(OUT_DIR)/7_eco_before.rpt]
puts "eco: $before pins over a slew or capacitance aim on the routed wires"
if {$before > 0} {
  if {$eco_repair eq ""} {
    error "eco: no repair on the routed database is set for this layout tool"
  }
  {*}$eco_repair
  set_max_transition $column_data_slew_limit [current_design]
  set after [limit_violations $::env(OUT_DIR)/7_eco_after.rpt]
  puts "eco: $after pins over a limit after the repair"
  if {$after > 0} {
    error "eco: $after pins still over a limit, see 7_eco_after.rpt"
  }
}

# TIMING
set report $::env(OUT_DIR)/7_eco_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [format "eco: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

save_stage 7_eco
