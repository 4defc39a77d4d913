set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The port at the root of a clock net, through buffers, inverters and clock
# gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_root {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RESET VALUES
# With scan_mode high both resets pass straight to the logic, so holding
# them low leaves a constant on the data pin of every flop with a
# synchronous reset, as in func once the synchronizers have asserted.
set mode_pin [sta::get_port_pin [get_ports scan_mode]]
set mode_case [sta::pin_case_logic_value $mode_pin]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {rst_n ring_rst_n}]
set reset_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
  set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/D"]]
  if {$value in {0 1}} {
    dict set reset_flops [$inst getName] $value
  }
}
unset_case_analysis [get_ports {rst_n ring_rst_n}]
if {$mode_case in {0 1}} {
  set_case_analysis $mode_case [get_ports scan_mode]
} else {
  unset_case_analysis [get_ports scan_mode]
}
puts "scan: [dict size $reset_flops] flops take a reset value"

# CHAIN ORDER
# Leaf groups in serpentine bands of their centres, and the flops of each
# group in serpentine bands of their own, northward in a tile and southward
# in the column. Once the tree stands the groups are its leaf nets, so that
# nearly every scan path launches and captures on the same leaf buffer.
# Across two leaves the skew and the derates of both branches land on a path
# with no logic in it, and most of those took a hold buffer.
proc chain_order {groups direction band leaf_band} {
  set ranked {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set row [expr {($sum_y / [llength $members]) / $leaf_band}]
    lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ranked [lsort -integer $direction -index 0 [lsort -integer -index 1 $ranked]]
  set order {}
  foreach group $ranked {
    set entries {}
    foreach inst [lindex $group 2] {
      lassign [center $inst] x y
      set row [expr {$y / $band}]
      lappend entries [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set entries [lsort -integer $direction -index 0 [lsort -integer -index 1 $entries]]
    lappend order {*}[lmap entry $entries {lindex $entry 2}]
  }
  return $order
}

# Segment lengths within one flop of each other. The longer segments come
# first in a tile and last in the column, so that the column's own flops
# even out the chains that the tiles leave one flop short.
proc segment_lengths {total count longer_first} {
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set longer [expr {$longer_first ? $k < $extra : $k >= $count - $extra}]
    lappend lengths [expr {$base + $longer}]
  }
  return $lengths
}

# West-edge pin beside a register, on the free track of the floorplan's pin
# layer nearest to it.
proc place_west_pin {bterm inst} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer [lindex $::pin_layers_horizontal 0]]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridY] 0]
  set pitch [$layer getPitch]
  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm || [$other getFirstPinPlacementStatus] eq "NONE"} { continue }
    set box [$other getBBox]
    if {[$box xMin] != 0} { continue }
    lappend taken [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $origin) / $pitch)}]
  }
  set target [expr {round(([lindex [center $inst] 1] - $origin) / double($pitch))}]
  for {set step 0} {1} {incr step} {
    set track [expr {$target + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set clear 1
    foreach other $taken {
      if {abs($other - $track) < $::pin_step} { set clear 0 }
    }
    if {$clear} { break }
  }
  move_west_pin $bterm [expr {double($origin + $track * $pitch) / $dbu}]
}

proc move_west_pin {bterm y} {
  set layer [[ord::get_db_tech] findLayer [lindex $::pin_layers_horizontal 0]]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [expr {$::pin_length / 2.0}] $y] \
    -pin_size [list $::pin_length [expr {double([$layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# CHAINS
# Chains 0 to 15 hold the flops on clk and chain 16 those on ring_clk. A tile
# cuts each clock's flops into strips from west to east, one a chain, and
# each strip runs from its scan_in pin on the south edge northward to its
# scan_out pin on the north edge. The column's chains come out of u_tile7 at
# the north end, and the column cuts its own flops into pieces along one
# southward path, one a chain, each ending at its scan_out pin on the west
# edge beside the piece's last register.
set southward [expr {[$block getName] eq "column"}]
set band_order [expr {$southward ? "-decreasing" : "-increasing"}]
set band [expr {round($scan_band * $dbu)}]
set leaf_band [expr {round($scan_leaf_band * $dbu)}]
set by_leaf [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set first_chain 0
set west_pins {}
foreach {clock chain_count} $scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [flop_root $inst] eq $clock} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $chain_count} {
    error "scan chains on $clock: [llength $flops] flops for $chain_count chains"
  }
  set leaves [dict create]
  foreach inst $flops {
    set leaf [expr {$by_leaf ? [[[$inst findITerm CLK] getNet] getName] : ""}]
    dict lappend leaves $leaf $inst
  }

  # A tile's flops with a reset value sit in its control block, so most
  # strips hold none. Each tile chain's last flop is therefore taken first,
  # the flop with a reset value nearest the chain's scan_out pin, and the
  # strips are cut from the rest.
  set ends {}
  if {!$southward} {
    for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
      set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set nearest ""
      foreach inst $flops {
        if {![dict exists $reset_flops [$inst getName]] || $inst in $ends} { continue }
        lassign [center $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        error "scan chain $chain: no flop on $clock with a reset value is left for its end"
      }
      lappend ends $nearest
    }
    set flops [lmap inst $flops { if {$inst in $ends} continue else { set inst } }]
    dict for {leaf members} $leaves {
      set members [lmap inst $members { if {$inst in $ends} continue else { set inst } }]
      if {[llength $members]} {
        dict set leaves $leaf $members
      } else {
        dict unset leaves $leaf
      }
    }
  }
  set lengths [segment_lengths [llength $flops] $chain_count [expr {!$southward}]]

  if {$southward} {
    set order [chain_order $leaves $band_order $band $leaf_band]

    # A piece without a flop with a reset value swaps its last flop for the
    # next such flop along the path, so that every chain can end on one.
    set at 0
    foreach length $lengths {
      set last [expr {$at + $length - 1}]
      set found 0
      for {set index $at} {$index <= $last} {incr index} {
        if {[dict exists $reset_flops [[lindex $order $index] getName]]} { set found 1 }
      }
      for {set index [expr {$last + 1}]} {!$found && $index < [llength $order]} {incr index} {
        if {[dict exists $reset_flops [[lindex $order $index] getName]]} {
          set moved [lindex $order $index]
          lset order $index [lindex $order $last]
          lset order $last $moved
          set found 1
        }
      }
      if {!$found} {
        error "scan chains on $clock: no flop with a reset value is left for the piece ending at flop $last"
      }
      incr at $length
    }
    set segments {}
    set at 0
    foreach length $lengths {
      lappend segments [lrange $order $at [expr {$at + $length - 1}]]
      incr at $length
    }
  } else {
    # Strips follow the leaves' centres from west to east. A leaf that
    # straddles two strips is split by the x of its flops.
    set ranked {}
    dict for {leaf members} $leaves {
      set sum_x 0
      foreach inst $members {
        incr sum_x [lindex [center $inst] 0]
      }
      set members [lsort -integer -index 0 [lmap inst $members {list [lindex [center $inst] 0] $inst}]]
      lappend ranked [list [expr {$sum_x / [llength $members]}] [lmap entry $members {lindex $entry 1}]]
    }
    set across {}
    foreach group [lsort -integer -index 0 $ranked] {
      lappend across {*}[lindex $group 1]
    }
    set segments {}
    set at 0
    foreach length $lengths {
      set strip [dict create]
      foreach inst [lrange $across $at [expr {$at + $length - 1}]] {
        set leaf [expr {$by_leaf ? [[[$inst findITerm CLK] getNet] getName] : ""}]
        dict lappend strip $leaf $inst
      }
      lappend segments [chain_order $strip $band_order $band $leaf_band]
      incr at $length
    }
  }

  set chain $first_chain
  foreach order $segments end [expr {[llength $ends] ? $ends : [lrepeat [llength $segments] ""]}] {
    # The chain ends on the flop with a reset value that lies nearest its
    # scan_out pin, so that scan_out is known once reset has been applied. The
    # column's first stitch takes the last such flop along its piece instead.
    # Each stitch of the column then moves the pin beside the chain's end,
    # because the pieces of the second stitch, cut along the tree's leaves,
    # left one end 29.9 um from its pin in run 029.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [$scan_out getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set place_end [expr {$southward && !$by_leaf}]
    if {$end ne ""} {
      lappend order $end
    }
    set last -1
    set last_distance 0
    set index 0
    foreach inst $order {
      if {[dict exists $reset_flops [$inst getName]]} {
        lassign [center $inst] x y
        set distance [expr {$place_end ? -$index : abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$last < 0 || $distance < $last_distance} {
          set last $index
          set last_distance $distance
        }
      }
      incr index
    }
    if {$last < 0} {
      error "scan chain $chain: no flop on $clock has a reset value"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    if {$southward} {
      place_west_pin $scan_out [lindex $order end]
      lappend west_pins [list $scan_out [lindex [center [lindex $order end]] 1]]
    }

    # The tile's scan_in has no load until the chain is stitched, so the port
    # buffers of the placement skip it. It gets a buffer here, which a second
    # stitch finds and keeps.
    if {$southward && $by_leaf} {
      # A second stitch in the column starts again where the chain leaves the
      # northmost tile.
      set north "NULL"
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ($north eq "NULL" || [lindex [$inst getLocation] 1] > [lindex [$north getLocation] 1])} {
          set north $inst
        }
      }
      set previous [[$north findITerm "scan_out\[$chain\]"] getNet]
    } elseif {$southward} {
      set previous [$scan_out getNet]
    } else {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set port_net [$scan_in getNet]
      set iterms [$port_net getITerms]
      if {[llength $iterms] == 1 && [[lindex $iterms 0] isInputSignal] &&
          [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set input_buffer [[lindex $iterms 0] getInst]
      } else {
        set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] scan_in_buffer_$chain]
        [$input_buffer findITerm A] connect $port_net
        [$input_buffer findITerm Y] connect [odb::dbNet_create $block scan_in_net_$chain]
        set pin_box [$scan_in getBBox]
        $input_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
        $input_buffer setPlacementStatus PLACED
      }
      set previous [[$input_buffer findITerm Y] getNet]
    }
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_net_${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }

    # The tile's RTL ties scan_out low, and synthesis drives the port from the
    # tie through a buffer. That buffer is kept as the port's buffer and takes
    # the chain's last flop. Where no such buffer stands, one is inserted,
    # because sign-off wants a buffer at every port that switches.
    set old_net [$scan_out getNet]
    set port_buffer "NULL"
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set iterm [lindex [$old_net getITerms] 0]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne "NULL"} {
      set buffer_input [$port_buffer findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      # The last flop's output also feeds its own logic, so the new buffer
      # drives the port alone.
      set tie_net $old_net
      set port_net [odb::dbNet_create $block scan_out_net_$chain]
      $scan_out disconnect
      $scan_out connect $port_net

      # A net left with the port's name is written under another name in
      # the netlist than in the parasitics, which then miss it.
      if {$old_net ne "NULL" && [$old_net getName] eq [$scan_out getName]} {
        $old_net rename "scan_tail_net_$chain"
      }
      set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] scan_out_buffer_$chain]
      [$port_buffer findITerm A] connect $previous
      [$port_buffer findITerm Y] connect $port_net
      lassign [center [lindex $order end]] x y
      $port_buffer setLocation $x $y
      $port_buffer setPlacementStatus PLACED
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set iterms [$tie_net getITerms]
      if {[llength $iterms] == 1 && [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    set last_name [[lindex $order end] getName]
    set spread [expr {$by_leaf ? " on [dict size $leaves] leaves" : ""}]
    puts "scan chain $chain on $clock: [llength $order] flops$spread, last $last_name (reset value [dict get $reset_flops $last_name])"
    incr chain
  }
  incr first_chain $chain_count
}

# PIN ORDER
# A pin pushed past a neighbour's track can land out of the order of the
# chains' ends, so that two chains ending close together look traded. Once
# the tree stands, the tracks already taken are dealt out again from south to
# north in the order of the ends. The first stitch keeps its pins, which the
# second moves anyway, so that placement does not change.
if {$southward && $by_leaf} {
  set tracks {}
  foreach pin $west_pins {
    set box [[lindex $pin 0] getBBox]
    lappend tracks [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach pin [lsort -real -index 1 $west_pins] y [lsort -integer $tracks] {
    move_west_pin [lindex $pin 0] [expr {double($y) / $dbu}]
  }
}
global_connect
