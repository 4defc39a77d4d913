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

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate of the tile. Repair split
# it into groups of 32 pins behind BUFx3 cells (11.4 um2 in run 021). The
# tile instead gets one buffer for each group of scan_enable_group pins,
# found by halving the loads along the longer side of their box, and one
# buffer at the port that drives those.
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [center [$iterm getInst]] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat \
    [split_by_place [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}] $limit] \
    [split_by_place [lmap point [lrange $points $half end] {lindex $point 2}] $limit]]
}

set block [ord::get_db_block]
if {[$block getName] eq "tile"} {
  set enable_net [$block findNet scan_en]
  set enable_pins {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { lappend enable_pins $iterm }
  }
  set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
  set pin_box [[$block findBTerm scan_en] getBBox]
  set root [odb::dbInst_create $block $enable_master scan_en_root]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
  $root setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block scan_en_trunk]
  [$root findITerm A] connect $enable_net
  [$root findITerm Y] connect $trunk
  set count 0
  foreach group [split_by_place $enable_pins $scan_enable_group] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $enable_master scan_en_group_$count]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_net_$count]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  global_connect
  puts "scan enable: [llength $enable_pins] pins behind $count buffers of $scan_enable_buffer"
}

# SECOND PLACEMENT
# The chains follow the first placement, so the second only settles their
# nets and the buffers of scan_en and the high-fanout nets.
global_placement -incremental -timing_driven -density $place_density {*}$place_options
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Gates are sized and wires buffered for setup already here, on estimated
# wires, so that the placed slack judges the floorplan and not the sizes
# that synthesis chose without wires. The tile is repaired only where a
# path fails. On a placement that met its clock by 89 ps the repair still
# resized 446 cells (2.2 um2) in run 023, and the tree's stage then had
# more hold to mend.
if {[$block getName] ne "tile" || [sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
detailed_placement

# COLUMN SCAN ENABLE TREE
# The column builds its tree on the legal placement. The second global
# placement still moves registers by up to a tile pitch, and legalizing
# moves those left over a tile into the channels or the east strip. The
# script reads the column's settings, which then stand for the rest of this
# stage, so the checks and reports below must read none that they change.
if {[$block getName] eq "column"} {
  source [file join [file dirname [info script]] column scan_en_tree.tcl]
}
check_placement

# TAP REACH
source [file join [file dirname [info script]] tap_reach.tcl]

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
