source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage $::env(IN_DB)
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# TREES
# Each tile is a sink whose insertion delay comes from its timing view, so
# the trunk in the spine reaches a tile's clk pin that much earlier than the
# column's own registers. ring_clk is built the same way.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/clock_tree.tcl
}
clock_tree_build -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
detailed_placement

# REPAIR
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_even

# TILE CLOCKS
# The outputs' hold budgets of revision 2 were derived with the tiles'
# reference registers 16.6 ps ahead of the column's registers at SS (run
# 022), and every ps of further lead takes a ps from each output row's hold
# margin. Left as the tree builds them, the tiles led by 31 to 48 ps and 13
# rows went over (run 034). The array inputs' hold requirement in the view
# asks for the opposite, a lead of some 90 ps at FF, so those inputs take
# hold cells below, and each tile's clock is brought nearest
# tile_clock_offset by one buffer, or two alike, in front of its clk pin. A
# tile can only be made later here, never earlier.
proc column_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq "tile"} { continue }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc tile_offset {tile latency} {
  return [expr {[column_register_arrival clk] - [get_property [get_pins $tile/clk] arrival_max_rise] - $latency}]
}

proc remove_tile_clock_buffers {tile} {
  set block [ord::get_db_block]
  set pin [[$block findInst $tile] findITerm clk]
  set first [$block findInst clkbuf_tile_${tile}_0]
  if {$first eq "NULL"} { return }
  set trunk [[$first findITerm A] getNet]
  $pin disconnect
  foreach index {0 1} {
    set buffer [$block findInst clkbuf_tile_${tile}_$index]
    if {$buffer eq "NULL"} { continue }
    set branch [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
  $pin connect $trunk
}

proc add_tile_clock_buffers {tile cells} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [[$block findInst $tile] findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  $pin disconnect
  set index 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master clkbuf_tile_${tile}_$index]
    $buffer setLocation [expr {$x - (3 + 2 * $index) * $dbu}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_tile_${tile}_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set net $branch
    incr index
  }
  $pin connect $net
}

proc array_input_hold {tile} {
  return [end_slack -to [get_pins -filter "direction == input" $tile/arr_*] min]
}

set reference_file [string map {.lib _reference.txt} [lindex $::env(EXTRA_LIBS) 0]]
set channel [open $reference_file]
set latency ""
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "clk"} { set latency [lindex $line 2] }
}
close $channel
if {![string is double -strict $latency]} {
  error "tile clocks: no latency of the reference register of clk in $reference_file"
}
source [file join [file dirname [info script]] .. hold_cells.tcl]
set choices [concat [lmap cell $clock_buffers {list $cell}] [lmap cell $clock_buffers {list $cell $cell}]]
estimate_parasitics -placement
for {set k 0} {$k < $tile_count} {incr k} {
  set tile u_tile$k
  set offset [tile_offset $tile $latency]
  set hold [array_input_hold $tile]
  set best {}
  set best_gap [expr {abs($offset - $tile_clock_offset)}]
  foreach cells $choices {
    remove_tile_clock_buffers $tile
    add_tile_clock_buffers $tile $cells
    estimate_parasitics -placement
    set gap [expr {abs([tile_offset $tile $latency] - $tile_clock_offset)}]
    if {$gap < $best_gap} {
      set best $cells
      set best_gap $gap
    }
  }
  remove_tile_clock_buffers $tile
  if {[llength $best] > 0} {
    add_tile_clock_buffers $tile $best
  }
  estimate_parasitics -placement
  puts [format "tile clocks: %s reference %.1f ps ahead of the column's registers at SS, array input hold %.1f ps at FF; %.1f ps and %.1f ps with %s" \
    $tile $offset $hold [tile_offset $tile $latency] [array_input_hold $tile] [expr {[llength $best] ? [join $best " + "] : "none"}]]
}
global_connect
detailed_placement

# SCAN
# The chains are stitched again along the leaves of the finished tree, as in
# the tile, so that a scan path launches and captures on one leaf.
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# TILE HOPS
# Each tile's ring_out and scan_out pins drive the next tile's ring_in and
# scan_in pins over a bare wire across the channel, so the hold of such a hop
# rests on the skew between the two tiles alone. At SS that left a clk scan
# hop 0.2 ps short of the tile's output minimum in func (run 026), and the
# ring hops from u_tile2 6.6 ps short in run 027. The column's scan inputs
# reach u_tile0 from their port buffers, 3.3 ps short of the tile's input
# minimum at FF in run 027. A hold cell in front of every ring_in and scan_in
# pin of a tile, about 30 ps at FF and 60 ps at SS, holds them apart, at no
# cost to the ring at 5 ns or the chains at the shift clock, and it widens
# the tile's scan budgets of revision 2, so that the tile pads none of its
# scan ports.
unset_dont_use [get_lib_cells $tile_hop_buffer]
set hops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [[$iterm getMTerm] getName]
    if {![string match ring_in_* $pin] && ![string match scan_in* $pin]} { continue }
    insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] -buffer_cell $tile_hop_buffer \
      -buffer_name tile_hop_$hops -net_name tile_hop_net_$hops
    incr hops
  }
}
set_dont_use [get_lib_cells $tile_hop_buffer]
puts "tile hops: $hops hold cells in front of the tiles' ring and scan inputs"

estimate_parasitics -placement
repair_timing -setup

# HOLD CELLS
# The tiles' inputs need more hold at FF than the column's registers, and
# the ports' input delays count from those registers, so the ports' and the
# tiles' inputs missed hold by 10 to 30 ps and took about 1,800 hold buffers
# in release 1.5. The buffer that alone drives such a port or tile pin
# becomes a hold cell first.
unset_dont_use [get_lib_cells $hold_cells]
set delay_cells [hold_cell_list]
set swapped 0
set swapped_area 0.0
proc swap_where_short {buffer side end delay_cells} {
  upvar swapped swapped swapped_area swapped_area
  if {$buffer eq "NULL"} { return }
  set hold [end_slack $side $end min]
  if {$hold eq "" || $hold >= $::hold_margin} { return }
  set added [make_hold_cell $buffer $side $end $delay_cells]
  if {$added ne ""} {
    incr swapped
    set swapped_area [expr {$swapped_area + $added}]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set side [expr {[$bterm getIoType] eq "INPUT" ? "-from" : "-to"}]
  swap_where_short [port_buffer $bterm] $side [get_ports [$bterm getName]] $delay_cells
}
set port_swaps $swapped
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
    swap_where_short [pin_buffer $iterm] -to [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $delay_cells
  }
}
set_dont_use [get_lib_cells $hold_cells]
puts [format "hold cells: %d port buffers and %d buffers at tile inputs made hold cells, %+.2f um2" \
  $port_swaps [expr {$swapped - $port_swaps}] $swapped_area]

repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
# Placement buffers the ports that switch in func, but timing repair may take
# such a buffer out again, and the test controls are held by case analysis
# there although they switch in shift. So every port is checked once repair
# is done, and buffered where it has none. Clock ports have their root
# buffers from the tree.
proc port_unbuffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 0 }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 1 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {[$master isBlock] || ![regexp {^BUF} [$master getName]]}]
}
set column_port_buffer BUFx4f_ASAP7_75t_L
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk ring_clk}} { continue }
  if {![port_unbuffered $bterm]} { continue }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $column_port_buffer \
      -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count
  } else {
    # The driver may also feed logic inside, so the new buffer drives the
    # port alone, placed at its pin.
    set inner [$bterm getNet]
    set outer [odb::dbNet_create $block port_net_$port_buffer_count]
    $bterm disconnect
    $bterm connect $outer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $column_port_buffer] port_buffer_$port_buffer_count]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "port buffers: $name"
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count added"
global_connect

detailed_placement
check_placement

# TILE CLOCK PINS
# Arrival at each tile's clock pins. The tile's registers see the insertion
# delay of its view on top.
estimate_parasitics -placement
set report $::env(OUT_DIR)/5_cts_tiles.rpt
set channel [open $report w]
puts $channel [format "%-10s %-9s %12s" tile clock "pin (ps)"]
foreach clock {clk ring_clk} {
  for {set k 0} {$k < $tile_count} {incr k} {
    set pin [get_pins u_tile$k/$clock]
    set arrival [get_property $pin arrival_max_rise]
    puts $channel [format "%-10s %-9s %12.1f" u_tile$k $clock $arrival]
  }
}
close $channel

# TIMING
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
