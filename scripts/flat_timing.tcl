# INPUTS
# Every input is required. Estimated wires would hide what flat timing is
# for, so a missing parasitics file stops the run.
foreach name {FLAT_COLUMN_NETLIST FLAT_TILE_NETLIST FLAT_COLUMN_SPEF FLAT_TILE_SPEF FLAT_SDC
              SLOW_LIBS FAST_LIBS FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {FLAT_COLUMN_NETLIST FLAT_TILE_NETLIST FLAT_COLUMN_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    error "flat timing: $::env($name) is missing"
  }
}
set tile_count 8
set out $::env(FLAT_OUT)

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DESIGN
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_COLUMN_NETLIST)
link_design column

# PARASITICS
# The same extraction stands at both corners until each corner has its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLAT_COLUMN_SPEF)
  for {set index 0} {$index < $tile_count} {incr index} {
    read_spef -corner $corner -path u_tile$index $::env(FLAT_TILE_SPEF)
  }
}

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SUMMARY
# Slack is in the libraries' time unit, which is ps in this kit.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $out/flat_timing.rpt w]
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

# TILE PORTS
# Worst slack of each tile port over the eight instances, setup and hold.
set ports [lsort -dictionary [lmap pin [get_pins u_tile0/*] {get_property $pin name}]]
puts $report [format "%-32s %12s %12s %8s" port setup_ps hold_ps instance]
foreach port $ports {
  set worst_setup ""
  set worst_hold ""
  set worst_instance ""
  for {set index 0} {$index < $tile_count} {incr index} {
    set pin [get_pins -quiet u_tile$index/$port]
    if {$pin eq ""} {
      error "flat timing: u_tile$index has no pin $port"
    }
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {$pin_setup ne "INF" && ($worst_setup eq "" || $pin_setup < $worst_setup)} {
      set worst_setup $pin_setup
      set worst_instance u_tile$index
    }
    if {$pin_hold ne "INF" && ($worst_hold eq "" || $pin_hold < $worst_hold)} {
      set worst_hold $pin_hold
    }
  }
  puts $report [format "%-32s %12s %12s %8s" $port \
    [expr {$worst_setup eq "" ? "untimed" : [format %.1f $worst_setup]}] \
    [expr {$worst_hold eq "" ? "untimed" : [format %.1f $worst_hold]}] $worst_instance]
}
close $report

# VERDICT
puts [format "flat timing: setup %.1f ps, hold %.1f ps, ports in %s/flat_timing.rpt" $setup $hold $out]
if {$setup < 0 || $hold < 0} {
  error "flat timing: FAIL, negative slack across the hierarchy"
}
puts "flat timing: PASS"
