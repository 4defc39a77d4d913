source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set enable_net [$block findNet scan_en]
set core [$block getCoreArea]
set scan_en_tree_cells {}
set scan_en_tree_nets {}

proc place_buffer {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::scan_en_tree_cells $inst
  return $inst
}

proc drive_net {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $net
  lappend ::scan_en_tree_nets $net
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# REPAIR BUFFERS
# Both modes hold scan_en by case analysis, so the timing-driven placer and
# the repair after it buffered scan_en for slew and wire length alone. In
# release 1.5 that left a chain of 137 buffers, 25 of them on the way to
# u_tile3. Those buffers are taken out, and the tree below takes their place.
set repair_buffers {}
set nets [list $enable_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend repair_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
# Without names, remove_buffers takes out every buffer of the design.
if {[llength $repair_buffers] > 0} {
  remove_buffers [get_cells $repair_buffers]
}

# SINKS
set tile_pins [dict create]
set own_pins {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set tile_pins [$inst getName] $iterm
  } else {
    lappend own_pins $iterm
  }
}
if {[dict size $tile_pins] != $tile_count} {
  error "scan_en tree: [dict size $tile_pins] of $tile_count tiles on scan_en"
}

# TAPS
# One tap in the spine for each tile, in the channel south of the tile, where
# the tile's scan_en pin lies. A tap serves its tile and the column's own
# pins in that channel and in the spine and east strip beside that tile. The
# north end channel is served by the last tap.
set spine_x [expr {([$core xMin] + [[[$block findInst u_tile0] getBBox] xMin]) / 2}]
set tile_east [[[$block findInst u_tile0] getBBox] xMax]
set tap_heights {}
set tile_rows {}
set floor [$core yMin]
for {set k 0} {$k < $tile_count} {incr k} {
  set box [[$block findInst u_tile$k] getBBox]
  lappend tap_heights [expr {($floor + [$box yMin]) / 2}]
  lappend tile_rows [list [$box yMin] [$box yMax]]
  set floor [$box yMax]
}

proc region_of {x y} {
  for {set k 0} {$k < $::tile_count} {incr k} {
    lassign [lindex $::tile_rows $k] south north
    if {$y < $south} {
      return "$k channel"
    }
    if {$y <= $north} {
      return "$k [expr {$x > $::tile_east ? {east} : {spine}}]"
    }
  }
  return "$::tile_count channel"
}

# ROOT
set port_box [[$block findBTerm scan_en] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root [place_buffer scan_en_root $scan_en_trunk_buffer [$core xMin] $port_y]
[$root findITerm A] connect $enable_net
set root_net [drive_net $root scan_en_root_net]

# TRUNK
# The root drives the nearest tap on either side of the port, and each tap's
# trunk buffer drives the next one away from it, one tile pitch (115 um)
# further on, with repeaters at most scan_en_trunk_distance apart on the
# way. A tap buffer beside each trunk buffer drives its tile's branch and
# the groups of its region, so the trunk nets are bare segments of the
# spine. The router takes them largely on M3 to M5, where an unrepeated
# pitch reached 216 ps of slew at SS.
set tap_nets [lrepeat $tile_count {}]
proc add_tap {k input from_y} {
  set y [lindex $::tap_heights $k]
  set steps [expr {int(ceil(abs($y - $from_y) / ($::scan_en_trunk_distance * $::dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [place_buffer scan_en_trunk_${k}_$step $::scan_en_trunk_buffer $::spine_x \
      [expr {$from_y + ($y - $from_y) * $step / $steps}]]
    [$repeater findITerm A] connect $input
    set input [drive_net $repeater scan_en_trunk_net_${k}_$step]
  }
  set trunk [place_buffer scan_en_trunk_$k $::scan_en_trunk_buffer $::spine_x $y]
  [$trunk findITerm A] connect $input
  set net [drive_net $trunk scan_en_trunk_net_$k]
  set tap [place_buffer scan_en_tap_$k $::scan_en_trunk_buffer $::spine_x [expr {$y - $::row_height * $::dbu}]]
  [$tap findITerm A] connect $net
  lset ::tap_nets $k [drive_net $tap scan_en_tap_net_$k]
  return $net
}

set north 0
while {$north < $tile_count && [lindex $tap_heights $north] < $port_y} {
  incr north
}
set input $root_net
set from_y $port_y
for {set k $north} {$k < $tile_count} {incr k} {
  set input [add_tap $k $input $from_y]
  set from_y [lindex $tap_heights $k]
}
set input $root_net
set from_y $port_y
for {set k [expr {$north - 1}]} {$k >= 0} {incr k -1} {
  set input [add_tap $k $input $from_y]
  set from_y [lindex $tap_heights $k]
}

# TILE BRANCHES
# Each tile's pin gets a cell of its own just south of it, so the tap's net
# sees one small input in place of the tile's pin.
for {set k 0} {$k < $tile_count} {incr k} {
  set iterm [dict get $tile_pins u_tile$k]
  lassign [$iterm getAvgXY] found x y
  set branch [place_buffer scan_en_tile_$k $scan_en_branch_buffer $x [expr {$y - 2 * $dbu}]]
  [$branch findITerm A] connect [lindex $tap_nets $k]
  move_load $iterm [drive_net $branch scan_en_tile_net_$k]
}

# GROUPS
# The column's own scan flops and clock gates are split by the channel, or
# the spine or east strip beside a tile, that they sit in. Each region's pins
# are halved along the longer side of their box until a part holds at most
# scan_en_group_pins, and every halving gets a buffer of its own. The
# crossbar's channel holds some 900 pins, which groups of 160 on one tap net
# left at up to 560 ps of slew at SS on the routed wires. A group that
# reached from the spine into the east strip left 347 ps there.
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc add_group {iterms input} {
  set leaf [expr {[llength $iterms] <= $::scan_en_group_pins}]
  set name [expr {$leaf ? "scan_en_group_$::group_count" : "scan_en_node_$::node_count"}]
  set buffer [place_buffer $name $::scan_en_group_buffer {*}[centroid $iterms]]
  [$buffer findITerm A] connect $input
  set net [drive_net $buffer ${name}_net]
  if {$leaf} {
    incr ::group_count
    foreach iterm $iterms {
      move_load $iterm $net
    }
    return
  }
  incr ::node_count
  # Halved once: each half holds fewer pins than the whole.
  foreach half [split_by_place $iterms [expr {[llength $iterms] - 1}]] {
    add_group $half $net
  }
}

set regions [dict create]
foreach iterm $own_pins {
  dict lappend regions [region_of {*}[center [$iterm getInst]]] $iterm
}
set group_count 0
set node_count 0
foreach region [lsort -dictionary [dict keys $regions]] {
  set tap [expr {min([lindex $region 0], $tile_count - 1)}]
  add_group [dict get $regions $region] [lindex $tap_nets $tap]
}

# The tree is left as built by every later repair, which would otherwise
# string its long nets into a chain again.
set_dont_touch [concat [get_nets [lmap net [concat $enable_net $scan_en_tree_nets] {$net getName}]] \
  [get_cells [lmap inst $scan_en_tree_cells {$inst getName}]]]
global_connect
detailed_placement
puts "scan_en tree: $tile_count tiles and [llength $own_pins] own pins behind [llength $scan_en_tree_cells] buffers,\
  $group_count of them groups and $node_count nodes above them, in place of [llength $repair_buffers] repair buffers"
