source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $tile_route_signal_layers -clock $tile_clock_layers

# ROUTE
# Setup is repaired once more on the global route's wires, and hold at SS
# and FF only if an end has fallen under the margin since the tree's stage.
# Settings of the layout tool for this stage, kept beside its other files,
# may add options to the hold repair and the detailed route.
set hold_options {}
set route_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/tile_route.tcl
  source $::env(LAYOUT_HOOKS)/extraction.tcl
}
global_route -congestion_report_file $::env(OUT_DIR)/7_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental

# NEAR-LIMIT NETS
# Slew repair at placement leaves nets that meet the limit narrowly. On the
# routed wires of run 029 an INVx1 that carries u_fill.write_data to all four
# banks reached 333 ps at SS. A driver whose loads come within
# route_slew_margin of the limit on the global route's wires is sized up
# within its own family, never buffered: buffering such nets at 5% cost
# 114 buffers (8.8 um2) in run 029.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}

proc larger_drives {master} {
  if {![regexp {^([A-Za-z0-9]+?)x\d+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavor]} { return {} }
  set barred [concat $::dont_use_cells $::tile_dont_use_cells]
  set cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {![regexp "^${base}x\\d+f?_${flavor}\$" $name] || [master_area $cell] <= [master_area $master]} { continue }
      if {[lsearch -exact [lmap pattern $barred {string match $pattern $name}] 1] >= 0} { continue }
      lappend cells [list $name [master_area $cell]]
    }
  }
  return [lmap cell [lsort -real -index 1 $cells] {lindex $cell 0}]
}

set slew_target [expr {$signal_slew_limit * (1.0 - $route_slew_margin / 100.0)}]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^ICG} [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set slew [worst_load_slew $net]
    if {$slew <= $slew_target} { continue }
    set best [$master getName]
    set best_slew $slew
    foreach cell [larger_drives $master] {
      replace_cell [$inst getName] $cell
      set new_slew [worst_load_slew $net]
      if {$new_slew < 0.95 * $best_slew} {
        set best $cell
        set best_slew $new_slew
      }
      if {$best_slew <= $slew_target} { break }
    }
    replace_cell [$inst getName] $best
    if {$best ne [$master getName]} { incr resized }
  }
}
puts [format "route: %d drivers sized up for slew within %.0f%% of the limit" $resized $route_slew_margin]
# Setup is repaired on the global route's wires only where a path misses,
# by sizing first and with buffers only if sizing is not enough. In run 023
# a repair of routes that met the clock resized 80 cells for slack that the
# final stage did not need, and with buffering allowed it inserted some 100
# buffers that left the worst slack where sizing alone took it. Buffer
# removal is barred, because it took out port buffers, which the sign-off
# wants at every port that switches.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_buffering -skip_buffer_removal
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_buffer_removal
}
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: worst hold slack %.1f ps on the global route" $hold_slack]
if {$hold_slack < $hold_margin} {
  repair_hold -hold_margin $hold_margin {*}$hold_options
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/7_route_drc.rpt {*}$route_options
if {![file exists $::env(OUT_DIR)/7_route_drc.rpt]} {
  error "route: the router wrote no violation report"
}
set channel [open $::env(OUT_DIR)/7_route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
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
