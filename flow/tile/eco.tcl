source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $tile_route_signal_layers -clock $tile_clock_layers
set route_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/tile_route.tcl
  source $::env(LAYOUT_HOOKS)/extraction.tcl
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_gate AND2x2_ASAP7_75t_L
set scan_inverter INVx1_ASAP7_75t_L
set changes {} ;# kind and name of every instance and net added or changed

proc record {kind name} {
  lappend ::changes [list $kind $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN ENABLE LEAVES
# The tree is walked from the scan_en port through its buffers. A leaf is a
# net of the tree that drives no further buffer.
set leaves {}
set pending [list [$block findNet scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend next [[output_iterm $inst] getNet]
    }
  }
  if {[llength $next] == 0} {
    lappend leaves $net
  }
  lappend pending {*}$next
}
if {[llength $leaves] == 0} {
  error "eco: scan_en has no buffer tree"
}
puts "eco: [llength $leaves] leaf nets under scan_en"

# The leaf nearest a point is the one with a sink pin closest to it.
proc nearest_leaf {point} {
  lassign $point x y
  set best {}
  set best_gap inf
  foreach net $::leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      lassign [iterm_center $iterm] sink_x sink_y
      set gap [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return [list $best $best_gap]
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "eco: [$inst getName] names no bank"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4} {
  error "eco: [llength $banks] banks found, not 4"
}

# NETLIST CHANGE
# Each enable keeps its value while scan_en is low and is held low while it
# is high, as an AND of the old net with scan_en inverted. No ASAP7 cell
# inverts one input of a gate, so each bank has an inverter on its nearest
# leaf, which its two gates share. The gate takes the macro pin alone, after
# whatever buffer ends the old net.
set new_cells {}
foreach bank $banks {
  lassign $bank index macro
  set ce_pin [$macro findITerm ce_in]
  lassign [nearest_leaf [iterm_center $ce_pin]] leaf gap
  puts [format "eco: bank %d takes scan_en from %s, %.2f um from ce_in" $index [$leaf getName] [expr {$gap / double($dbu)}]]

  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_inverter] eco_bank${index}_scan_en_inverter]
  set scan_en_n [odb::dbNet_create $block eco_bank${index}_scan_en_n]
  [$inverter findITerm A] connect $leaf
  [$inverter findITerm Y] connect $scan_en_n
  record instance [$inverter getName]
  record net [$scan_en_n getName]
  record net [$leaf getName]
  lappend new_cells [list $inverter $ce_pin]

  foreach pin {ce_in we_in} word {ce we} {
    set macro_pin [$macro findITerm $pin]
    set old [$macro_pin getNet]
    if {$old eq "NULL"} {
      error "eco: bank $index has nothing on $pin"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $hold_gate] eco_bank${index}_${word}_hold]
    set held [odb::dbNet_create $block eco_bank${index}_${pin}]
    $macro_pin disconnect
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $scan_en_n
    [$gate findITerm Y] connect $held
    $macro_pin connect $held
    record instance [$gate getName]
    record net [$held getName]
    record net [$old getName]
    lappend new_cells [list $gate $macro_pin]
  }
}
global_connect

# PLACEMENT
# Each new cell starts just past the pin halo, level with its macro pin. The
# fillers within fill_reach of that point are taken out, only the new cells
# are legalized into the room, and what room is left is filled again.
set fill_reach [expr {round(0.6 * $dbu)}]
set offset [expr {round(($macro_pin_halo + 0.3) * $dbu)}]
foreach pair $new_cells {
  lassign $pair inst pin
  set macro_box [[$pin getInst] getBBox]
  lassign [iterm_center $pin] x y
  if {$x >= [$macro_box xMax] - $offset} {
    set x [expr {[$macro_box xMax] + $offset}]
  } else {
    set x [expr {[$macro_box xMin] - $offset - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach filler [$block getInsts] {
    if {![[$filler getMaster] isFiller]} { continue }
    set box [$filler getBBox]
    if {abs([$box xMin] - $x) <= $fill_reach && abs([$box yMin] - $y) <= $fill_reach} {
      record filler_removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
}
puts "eco: [llength [lsearch -all -index 0 $changes filler_removed]] fillers taken out"

set new_names [lsort [lmap pair $new_cells {[lindex $pair 0] getName}]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $new_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $new_names {
  set box [[$block findInst $name] getBBox]
  puts [format "eco: %s at %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set count [llength [$block getInsts]]
filler_placement $fill_cells
puts "eco: [expr {[llength [$block getInsts]] - $count}] fillers put back"
check_placement

# ROUTING
# A net that lost its macro pin loses its wire and is routed again. A scan
# enable leaf only gains the inverter's pin, so it keeps its wire and the
# router adds the branch: routing the four leaves of some 134 sinks each
# from scratch moved 100 other nets, and extending them moved one.
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set print {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend print [$wire getOpcode $i] [$wire getData $i]
  }
  return $print
}

set routed [lsort -unique [lmap change $changes {
  expr {[lindex $change 0] eq "net" ? [lindex $change 1] : [continue]}
}]]
set extended [lsort [lmap net $leaves {$net getName}]]
set prints [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact -sorted $routed [$net getName]] < 0} {
    dict set prints [$net getName] [wire_print $net]
  }
}

global_route -start_incremental
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [lsearch -exact -sorted $extended $name] < 0} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/7_eco_drc.rpt {*}$route_options
if {![file exists $::env(OUT_DIR)/7_eco_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set channel [open $::env(OUT_DIR)/7_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $drc_count violations left"
if {$drc_count > 0} {
  error "eco: $drc_count routing violations, see 7_eco_drc.rpt"
}

# The router may move a neighbour's wire to make way. Such a net is listed
# with a kind of its own.
set moved 0
dict for {name print} $prints {
  if {[wire_print [$block findNet $name]] ne $print} {
    record net_moved $name
    incr moved
  }
}
puts "eco: [llength $routed] nets routed, $moved other nets moved by the router"

# TIMING
# The new gates must meet setup at SS and hold at SS and FF on the extracted
# wires. A miss stops the stage, since its repair would be a change of its
# own that adds to the list. Slack comes in the constraints' unit, ps.
extract_for_timing
set report $::env(OUT_DIR)/7_eco_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
foreach name [lsearch -all -inline $new_names *_hold] {
  report_checks -path_delay min_max -through [get_pins $name/Y] >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
set missed {}
foreach name [lsearch -all -inline $new_names *_hold] {
  set pin [get_pins $name/Y]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $name $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend missed $name
  }
}
puts [format "eco: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[llength $missed] > 0} {
  error "eco: timing missed through $missed"
}

# LIST
set channel [open $::env(OUT_DIR)/eco_list.txt w]
foreach change [lsort -unique $changes] {
  puts $channel [join $change " "]
}
close $channel
save_stage 7_eco
