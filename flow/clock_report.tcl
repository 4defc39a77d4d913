source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]

# Times are in the first library's unit, ps.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set corner $::env(CORNER)

# TREE PINS
# Every pin of a clock's nets, from its port through buffers, inverters and
# clock gates down to the register and SRAM clock pins.
proc tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set sinks {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[$iterm isOutputSignal]} { continue }
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        lappend sinks $name
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend queue [$term getNet]
        }
      }
    }
  }
  return [list $pins $sinks]
}

# The figures go to a text file, which stays for a look whatever the limit
# check finds, and to the report only if it passes.
set text $::env(OUT_DIR)/5_cts_clock_$corner.txt
set report [open $text w]
puts $report [format "%-9s %-8s %6s %9s %9s %7s %9s  %s" clock corner sinks "min (ps)" "max (ps)" "skew" "slew (ps)" "worst slew pin"]
set over {}
foreach clock {clk ring_clk} {
  lassign [tree_pins $clock] pins sinks
  set latencies {}
  foreach name $sinks {
    set pin [get_pins $name]
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach name $pins {
    set slew [expr {max([get_property [get_pins $name] slew_max_rise], [get_property [get_pins $name] slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew > $clock_slew_limit} {
      lappend over [format "%s %.1f" $name $slew]
    }
  }
  set early [tcl::mathfunc::min {*}$latencies]
  set late [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-9s %-8s %6d %9.1f %9.1f %7.1f %9.1f  %s" $clock $corner [llength $sinks] $early $late \
    [expr {$late - $early}] $worst_slew $worst_pin]
}
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report "pins over $clock_slew_limit ps: [llength $over]"
foreach line [lrange $over 0 19] {
  puts $report "  $line"
}
close $report

# The kit's limit on clock slew holds at the typical corner.
if {$corner eq "typical" && [llength $over] > 0} {
  error "clock slew: [llength $over] tree pins over $clock_slew_limit ps at the typical corner, see $text"
}
file copy -force $text $::env(OUT_DIR)/5_cts_clock_$corner.rpt
