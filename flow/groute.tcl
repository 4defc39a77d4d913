source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
if {[[ord::get_db_block] getName] eq "column"} {
  source [file join [file dirname [info script]] column settings.tcl]
  set_routing_layers -signal $column_signal_layers -clock $column_clock_layers
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $column_route_adjustment
  }
} else {
  set_routing_layers -signal $tile_route_signal_layers -clock $tile_clock_layers
}

# GLOBAL ROUTE
# The route is kept even with overflow, so that the congestion report shows
# where the tile is too full.
global_route -congestion_report_file $::env(OUT_DIR)/6_groute_congestion.rpt -allow_congestion -verbose

# TIMING
estimate_parasitics -global_routing
set report $::env(OUT_DIR)/6_groute_timing.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "global route: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_guides $::env(OUT_DIR)/6_groute.guide
save_stage 6_groute
