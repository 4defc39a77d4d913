source [file join [file dirname [info script]] common.tcl]

open_stage $::env(IN_DB)
check_macros
check_supplies

# PORT BUFFERS
buffer_ports

# FIRST PLACEMENT
# The timing-driven placer keeps the buffers that its repair passes insert
# while the cells are still spread, 68 um2 of the tile. In the tile, repair
# waits for the final placement.
set place_options {}
if {[[ord::get_db_block] getName] eq "tile"} {
  set place_options {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density $place_density {*}$place_options

# SCAN
source [file join [file dirname [info script]] scan_stitch.tcl]

# SECOND PLACEMENT
# The chains follow the first placement, so the second only settles their
# nets and the buffers of scan_en and the high-fanout nets.
global_placement -incremental -timing_driven -density $place_density {*}$place_options
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Gates are sized and wires buffered for setup already here, on estimated
# wires, so that the placed slack judges the floorplan and not the sizes
# that synthesis chose without wires.
repair_timing -setup
detailed_placement
check_placement

# TAP REACH
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set reach [expr {round($tap_reach * $dbu)}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} { continue }
  lassign [$inst getLocation] x y
  set near 0
  if {[dict exists $taps $y]} {
    foreach tap_x [dict get $taps $y] {
      if {abs($tap_x - $x) <= $reach} { set near 1; break }
    }
  }
  if {!$near} { incr far }
}
puts "tap reach: $far cells further than $tap_reach um from a tap in their row"
if {$far > 0} {
  error "tap reach: $far cells without a tap within $tap_reach um"
}

# PLACED TIMING
estimate_parasitics -placement
set report $::env(OUT_DIR)/4_place_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} { continue }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}
puts [format "placed: %d cells of %.1f um2 besides macros and taps" $cell_count $cell_area]
puts [format "placed: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The placement is kept for a look whatever the last check finds, but only
# a checked one is saved as the stage's database.
write_def $::env(OUT_DIR)/4_place.def
write_verilog $::env(OUT_DIR)/4_place.v
save_stage 4_place_unchecked
check_unconstrained $::env(OUT_DIR)/4_place_unconstrained.rpt
save_stage 4_place
