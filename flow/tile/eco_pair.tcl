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
set changes {}

proc record {kind name} {
  lappend ::changes [list $kind $name]
}

proc only_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, not 1"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

# The output of the one inverter that a register's QN drives, which is the
# register's own value.
proc true_net {inst} {
  set inverted [pin_net $inst QN]
  set found {}
  foreach iterm [$inverted getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^INV} [[$sink getMaster] getName]]} {
      lappend found [pin_net $sink Y]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$inst getName] drives [llength $found] inverters, not 1"
  }
  return [lindex $found 0]
}

# FILL PORT REGISTERS
# Each SDFH register gives only QN, so the valid, write and address bit 0
# registers are read through the inverters that synthesis put after them.
set valid_reg [only_inst {u_fill.valid_q$*}]
set write_reg [only_inst {u_fill.write_q$*}]
set address_reg [only_inst {u_fill.address_q\\\[0\\\]$*}]
set valid_net [true_net $valid_reg]
set write_net [true_net $write_reg]
set even_net [pin_net $address_reg QN]
set scan_mode_net [$block findNet scan_mode]
if {$scan_mode_net eq "NULL"} {
  error "eco: no scan_mode net"
}

# The register's next value was the pin's valid ANDed with the core reset.
set old_next [pin_net $valid_reg D]
set old_gate {}
foreach iterm [$old_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set old_gate [$iterm getInst]
  }
}
if {$old_gate eq "" || ![regexp {^AND2} [[$old_gate getMaster] getName]]} {
  error "eco: [$old_next getName] is not driven by an AND2"
}
set request_net {}
foreach pin {A B} {
  set net [pin_net $old_gate $pin]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set input [[$iterm getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getName] eq "fill_req_valid"} {
      set request_net $net
    }
  }
}
if {$request_net eq ""} {
  error "eco: [$old_gate getName] takes no buffered fill_req_valid"
}
puts "eco: [$valid_reg getName] next value from [$old_gate getName], request [$request_net getName]"

# NETLIST CHANGE
# An even write in the register holds the odd word's request through the
# first cycle of reset: next = request & (reset_n | keep), as the old AND
# ORed with request & keep.
proc add_cell {master name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  record instance $name
  return $inst
}

proc add_net {name} {
  record net $name
  return [odb::dbNet_create $::block $name]
}

set inverter [add_cell INVx1_ASAP7_75t_L eco_fill_pair_scan_mode_inverter]
set keep_gate [add_cell AND4x1_ASAP7_75t_L eco_fill_pair_keep_gate]
set next_gate [add_cell AO21x1_ASAP7_75t_L eco_fill_pair_next_gate]
set scan_mode_n [add_net eco_fill_pair_scan_mode_n]
set keep [add_net eco_fill_pair_keep]
set next [add_net eco_fill_pair_next]

[$inverter findITerm A] connect $scan_mode_net
[$inverter findITerm Y] connect $scan_mode_n
[$keep_gate findITerm A] connect $valid_net
[$keep_gate findITerm B] connect $write_net
[$keep_gate findITerm C] connect $even_net
[$keep_gate findITerm D] connect $scan_mode_n
[$keep_gate findITerm Y] connect $keep
[$next_gate findITerm A1] connect $request_net
[$next_gate findITerm A2] connect $keep
[$next_gate findITerm B] connect $old_next
[$valid_reg findITerm D] disconnect
[$valid_reg findITerm D] connect $next
[$next_gate findITerm Y] connect $next
record net [$old_next getName]
set extended [lsort [lmap net [list $scan_mode_net $valid_net $write_net $even_net $request_net] {$net getName}]]
foreach name $extended {
  record net $name
}
global_connect

# PLACEMENT
# The new cells start beside the valid register. The fillers around it are
# taken out, only the new cells are legalized, and the room left is filled.
set new_cells [list $inverter $keep_gate $next_gate]
set fill_reach [expr {round(1.2 * $dbu)}]
set x [[$valid_reg getBBox] xMin]
set y [[$valid_reg getBBox] yMin]
foreach inst $new_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach filler [$block getInsts] {
  if {![[$filler getMaster] isFiller]} { continue }
  set box [$filler getBBox]
  if {abs([$box xMin] - $x) <= $fill_reach && abs([$box yMin] - $y) <= $fill_reach} {
    record filler_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
}
puts "eco: [llength [lsearch -all -index 0 $changes filler_removed]] fillers taken out"

set new_names [lsort [lmap inst $new_cells {$inst getName}]]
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
# The register's old next-value net lost its pin and is routed again. Nets
# that only gain a pin keep their wires and the router adds the branch.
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
detailed_route -output_drc $::env(OUT_DIR)/7_eco_pair_drc.rpt {*}$route_options
if {![file exists $::env(OUT_DIR)/7_eco_pair_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set channel [open $::env(OUT_DIR)/7_eco_pair_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $drc_count violations left"
if {$drc_count > 0} {
  error "eco: $drc_count routing violations, see 7_eco_pair_drc.rpt"
}

set moved 0
dict for {name print} $prints {
  if {[wire_print [$block findNet $name]] ne $print} {
    record net_moved $name
    incr moved
  }
}
puts "eco: [llength $routed] nets routed, $moved other nets moved by the router"

# TIMING
# Setup at SS and hold at SS and FF through the new gates, on the extracted
# wires. A miss stops the stage. Slack is in ps.
extract_for_timing
set report $::env(OUT_DIR)/7_eco_pair_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay min_max -through [get_pins eco_fill_pair_next_gate/Y] >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
set missed {}
foreach name {eco_fill_pair_keep_gate eco_fill_pair_next_gate} {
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
set channel [open $::env(OUT_DIR)/eco_pair_list.txt w]
foreach change [lsort -unique $changes] {
  puts $channel [join $change " "]
}
close $channel
save_stage 7_eco_pair
