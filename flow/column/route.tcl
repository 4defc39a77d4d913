source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $column_signal_layers -clock $column_clock_layers

# GLOBAL ROUTE
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $column_route_adjustment
}
# The first route ends early with a few gcells over, and more rounds settle
# all but a pin's gcell at a tile's edge, which the detailed router reaches.
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(OUT_DIR)/7_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The legs to the end tiles are long enough that the global route's wires
# break slew limits and setup, so slew, setup and hold are repaired on them
# at SS and FF before the detailed route.
# Setup repair keeps the hold buffers of the tree's stage: taking them out
# and padding again put some 3,000 buffers beside the crossbar, where
# detailed routing stalled. Settings of the layout tool for this stage, kept
# beside its other files, may add options to the hold repair and the
# detailed route.
set hold_options {}
set route_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/column_route.tcl
  source $::env(LAYOUT_HOOKS)/extraction.tcl
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $column_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# HOLD AT SS
# The hold repair aims at the worse corner of each end, which is FF for
# nearly all. A scan hop between two units with 60 ps of skew kept +17.0 ps
# at SS in flat timing (run 034), where the column must keep 20. Each end
# still short of column_slow_hold_aim at SS gets the smallest hold cell in
# front of it that reaches the aim without breaking setup.
source [file join [file dirname [info script]] .. hold_cells.tcl]
unset_dont_use [get_lib_cells $hold_cells]
set delay_cells [lmap cell [hold_cell_list] {lindex $cell 0}]
set slow_holds 0
foreach end [find_timing_paths -path_delay min -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $column_slow_hold_aim] {
  set pin [$end pin]
  insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
    -buffer_name slow_hold_$slow_holds -net_name slow_hold_net_$slow_holds
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set buffer [get_full_name [get_property $driver instance]]
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    set hold [[lindex [find_timing_paths -to $pin -path_delay min -corner slow] 0] slack]
    if {$hold >= $column_slow_hold_aim * 1e-12 || [end_slack -to $pin max] < 0} { break }
  }
  puts [format "hold at SS: %s from %.1f ps with %s" [get_full_name $pin] [expr {[$end slack] * 1e12}] $cell]
  incr slow_holds
}
set_dont_use [get_lib_cells $hold_cells]
puts "hold at SS: $slow_holds hold cells"
detailed_placement
check_placement
global_route -end_incremental

# DETAILED ROUTE
# The router can stop with violations left where their count no longer
# falls, and a further call goes on from its wires. On the tile of run 023
# the first call left 58 beside u_tile4, and a second closed them.
proc route_violations {} {
  if {![file exists $::env(OUT_DIR)/7_route_drc.rpt]} {
    error "route: the router wrote no violation report"
  }
  set channel [open $::env(OUT_DIR)/7_route_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

set route_calls 3
set calls 0
set drc_count -1
while {$drc_count != 0 && $calls < $route_calls} {
  file delete $::env(OUT_DIR)/7_route_drc.rpt
  detailed_route -output_drc $::env(OUT_DIR)/7_route_drc.rpt {*}$route_options
  incr calls
  set drc_count [route_violations]
  puts "route: $drc_count violations left after call $calls"
}
puts "route: $drc_count violations left"

# TIMING
extract_for_timing
set report $::env(OUT_DIR)/7_route_timing.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "route: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_def $::env(OUT_DIR)/7_route.def
save_stage 7_route
