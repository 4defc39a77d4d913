# INPUTS
foreach name {SLACK_LABEL SLACK_CORNER SLACK_LIBS SLACK_NETLIST SLACK_SPEF SLACK_SDC SLACK_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "bank enable slack: $name is not set"
  }
}
set label $::env(SLACK_LABEL)
set corner $::env(SLACK_CORNER)
if {$corner ni {slow fast}} {
  error "bank enable slack: SLACK_CORNER is $corner, not slow or fast"
}
foreach file [concat $::env(SLACK_LIBS) $::env(SLACK_NETLIST) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "bank enable slack: $file is missing"
  }
}
set out $::env(SLACK_OUT)
file mkdir $out

# DESIGN
# One corner a session, with the functional constraints and that corner's
# port budgets.
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design tile
set budget_corner $corner
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# ENABLE AND WRITE PINS
# Every SRAM's ce_in and we_in, with the worst setup and hold slack of the
# paths that end there. A pin that no path reaches fails the run.
set report $out/bank_enable_${label}_$corner.rpt
set channel [open $report w]
close $channel
set rows 0
set untimed {}
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  set macro [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {ce_in we_in}} { continue }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
      lappend untimed $macro/$name
      continue
    }
    puts [format "bank enable slack: %s %s %s/%s setup %+.1f ps hold %+.1f ps" $label $corner $macro $name $setup $hold]
    report_checks -path_delay min_max -to $pin >> $report
    incr rows
  }
}
if {$rows != 8} {
  error "bank enable slack: $rows pins timed, not 8 (untimed: $untimed)"
}
