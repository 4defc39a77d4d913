source [file join [file dirname [info script]] common.tcl]

open_stage $::env(IN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The banks' clock pins leave the clock net while the tree is built, and then
# join the register tree beside its nearest leaf. The tree builder would
# otherwise put them on a macro tree of their own, clocked apart from the
# flops around them.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
  lappend bank_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
if {[llength $bank_pins] == 0} {
  error "clock tree: no clock pin of $sram_master found"
}
puts "clock tree: [llength $bank_pins] SRAM clock pins held apart"

# TREE
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/clock_tree.tcl
}
clock_tree_build -root_buf $tile_clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $tile_clock_cluster_diameter

# Leaf nets of one clock: nets behind the root, through buffers but not
# clock gates, that reach a register's clock pin. A bank reads its own enable,
# so it hangs on an ungated leaf.
proc leaf_drivers {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^ICG} [$master getName]]} { continue }
      if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        if {$driver ne "NULL"} { dict set leaves [$net getName] $driver }
        continue
      }
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend queue [$term getNet]
        }
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Each bank gets a leaf buffer of its own beside its clock pin, driven from
# the net that drives the nearest register leaf, so that the bank is clocked
# with the registers around it and loads no register leaf.
set db [ord::get_db]
set bank_buffer [$db findMaster $clock_bank_buffer]
set reach [expr {round($macro_pin_halo * $dbu + 0.5 * $dbu)}]
set count 0
foreach entry $bank_pins {
  lassign $entry iterm root
  lassign [iterm_location $iterm] x y
  set best ""
  set best_distance 0
  dict for {name driver} [leaf_drivers $root] {
    lassign [iterm_location $driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]

  # The bank's buffer hangs one level above that leaf buffer, so the bank is
  # clocked one stage ahead of the registers around it. Its write data then
  # meets the SRAM's hold window at FF without hold buffers (141 on wd_in in
  # run 021), while setup into the banks kept over 400 ps at SS.
  set upper [net_driver $parent]
  if {$upper ne "NULL" && [regexp {^BUF} [[$upper getMaster] getName]]} {
    set parent [[$upper findITerm A] getNet]
  }

  set bank [$iterm getInst]
  set box [$bank getBBox]
  set inward [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
  set buffer_x [expr {$inward > 0 ? [$box xMax] + $reach : [$box xMin] - $reach - [$bank_buffer getWidth]}]
  set buffer [odb::dbInst_create $block $bank_buffer "clkbuf_bank_$count"]
  $buffer setLocation $buffer_x [expr {$y - [$bank_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_bank_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "clock tree: %s on its own %s from %s" [$bank getName] $clock_bank_buffer [$parent getName]]
  incr count
}
global_connect
detailed_placement

# TREE REPAIR
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_even

# SCAN
# The chains are stitched again along the leaves of the finished tree, since
# evening out the tree moves registers between leaves.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SETUP AND HOLD
# The database before this repair is kept for the report of hold classes.
estimate_parasitics -placement
save_stage 5_cts_tree
# Setup is repaired here only where the tree leaves a path failing. A repair
# on a tree that meets its clock still resized some 700 cells for slack the
# route stage does not need, 4 um2 more in run 023.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}

# PORT DELAY
# The registers that capture fill_req, gather_rsp and arr_st sit behind clock
# gates, a gate's delay after the reference register of the input budgets,
# so their bits miss hold at FF by an amount that moves with the tree. Where
# a port misses, its port buffer becomes a hold cell instead of gaining one.
source [file join [file dirname [info script]] hold_cells.tcl]
unset_dont_use [get_lib_cells $hold_cells]
set delay_cells [hold_cell_list]
set swapped 0
set swapped_area 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set port [get_ports [$bterm getName]]
  set side [expr {[$bterm getIoType] eq "INPUT" ? "-from" : "-to"}]
  set hold [end_slack $side $port min]
  if {$hold eq "" || $hold >= $hold_margin} { continue }
  set buffer [port_buffer $bterm]
  if {$buffer eq "NULL"} { continue }
  set added [make_hold_cell $buffer $side $port $delay_cells]
  if {$added ne ""} {
    incr swapped
    set swapped_area [expr {$swapped_area + $added}]
  }
}
set_dont_use [get_lib_cells $hold_cells]
puts [format "port delay: %d port buffers made hold cells, %+.2f um2" $swapped $swapped_area]

repair_hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
set report $::env(OUT_DIR)/5_cts_timing.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "clock tree: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_def $::env(OUT_DIR)/5_cts.def
save_stage 5_cts
