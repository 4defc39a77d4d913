source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set mode [lindex [split [file rootname [file tail $::env(SDC)]] _] end]
set stage [file rootname [file tail $::env(IN_DB)]]
set margin $hold_margin

# CLOCK BRANCHES
# A register's leaf is the net on its clock pin, and its gate the nearest
# clock gate above that leaf, or the root where none is.
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return root }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} { return [$driver getName] }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return root }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

proc clock_branch {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return {} }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
  set net [$iterm getNet]
  return [list [$net getName] [clock_gate_of $net]]
}

proc branch_relation {start_inst end_inst} {
  set start_branch [clock_branch $start_inst]
  set end_branch [clock_branch $end_inst]
  if {[lindex $start_branch 1] ne [lindex $end_branch 1]} { return gate }
  if {[lindex $start_branch 0] ne [lindex $end_branch 0]} { return leaf }
  return same
}

proc is_block {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# CLASSES
# Each endpoint goes to the first class that fits: a path from an input
# port, a path from or to a bank, a scan path into SI, a register pair on
# different clock gates or different leaves, or any other path.
set classes {input sram scan gate leaf other}
foreach class $classes {
  dict set count $class 0
  dict set failing $class 0
  dict set worst $class ""
  dict set skew_sum $class 0.0
  dict set example $class ""
}

set scan_split [dict create gate 0 leaf 0 same 0]
set input_split [dict create scan_in 0 other 0]
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $margin]
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set end_inst [expr {[get_property $end_pin is_port] ? "" : [get_full_name [get_property $end_pin instance]]}]
  set start_inst [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_property $start_pin instance]]}]
  if {$start_inst eq ""} {
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  } else {
    set clock_pin [get_pins -quiet "$start_inst/CLK"]
    if {$clock_pin eq ""} { set clock_pin [get_pins "$start_inst/clk"] }
    set launch [get_property $clock_pin arrival_min_rise]
  }
  set capture [expr {[$path_end target_clk_arrival] * 1e12}]
  set skew [expr {$capture - $launch}]

  if {$start_inst eq ""} {
    set class input
    dict incr input_split [expr {[regexp {^scan_in} $start_name] ? "scan_in" : "other"}]
  } elseif {[is_block $start_inst] || ($end_inst ne "" && [is_block $end_inst])} {
    set class sram
  } elseif {[regexp {/SI$} $end_name]} {
    set class scan
    dict incr scan_split [branch_relation $start_inst $end_inst]
  } elseif {$end_inst eq ""} {
    set class other
  } else {
    set class [branch_relation $start_inst $end_inst]
    if {$class eq "same"} { set class other }
  }

  dict incr count $class
  if {$slack < 0} { dict incr failing $class }
  dict set skew_sum $class [expr {[dict get $skew_sum $class] + $skew}]
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start_name -> $end_name"
  }
}

# REPORT
set report $::env(OUT_DIR)/${stage}_hold_classes_$mode.rpt
set channel [open $report w]
puts $channel "hold endpoints of $stage in $mode under $margin ps, corner $::env(CORNER)"
puts $channel [format "%-8s %9s %9s %10s %10s  %s" class "under" "failing" "worst ps" "skew ps" "worst path"]
set total 0
foreach class $classes {
  set number [dict get $count $class]
  incr total $number
  if {$number == 0} {
    puts $channel [format "%-8s %9d %9d %10s %10s" $class 0 0 - -]
    continue
  }
  puts $channel [format "%-8s %9d %9d %10.1f %10.1f  %s" $class $number [dict get $failing $class] \
    [dict get $worst $class] [expr {[dict get $skew_sum $class] / $number}] [dict get $example $class]]
}
puts $channel "total $total endpoints"
puts $channel [format "input: scan_in %d, other ports %d" [dict get $input_split scan_in] [dict get $input_split other]]
puts $channel [format "scan: across gates %d, across leaves %d, on one leaf %d" \
  [dict get $scan_split gate] [dict get $scan_split leaf] [dict get $scan_split same]]
close $channel
puts "hold classes: $total endpoints under $margin ps in $mode, see $report"
