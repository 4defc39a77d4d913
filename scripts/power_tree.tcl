# INPUTS
foreach name {POWER_DEF POWER_ACTIVITY POWER_SDC POWER_LIBS POWER_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power tree: $name is not set"
  }
}
foreach file [list $::env(POWER_DEF) $::env(POWER_ACTIVITY) $::env(POWER_SDC)] {
  if {![file exists $file]} { error "power tree: $file is missing" }
}

# DESIGN
# The layout tool's timer has no pin activity command, so this estimate runs
# in OpenROAD, which reads the stage as DEF.
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
if {[info exists ::env(POWER_LEFS)]} {
  foreach lef $::env(POWER_LEFS) { read_lef $lef }
}
read_def $::env(POWER_DEF)
source $::env(POWER_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# Densities are written in transitions per second. The SDC leaves the
# command units in ps, so they are set to ns before the activity is read.
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
set unmatched {}
foreach {name value} [array get ::so::activity] {
  set cut [string last . $name]
  lassign $value density duty
  if {$cut < 0} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { lappend unmatched $name; continue }
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  } else {
    set pin [get_pins -quiet "[string range $name 0 [expr {$cut - 1}]]/[string range $name [expr {$cut + 1}] end]"]
    if {$pin eq ""} { lappend unmatched $name; continue }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  incr annotated
}
if {$annotated == 0 || [llength $unmatched] > 0} {
  error "power tree: $annotated pins annotated, [llength $unmatched] names match no pin, such as [lrange $unmatched 0 2]"
}

# REPORT
set total 0.0
set banks 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  if {[string match fakeram* [get_property $inst ref_name]]} { set banks [expr {$banks + $power}] }
}
set report [open $::env(POWER_REPORT) w]
puts $report "power at TT of $::env(POWER_DEF), placement parasitics, activity of $::env(POWER_ACTIVITY)"
puts $report "pins annotated: $annotated"
puts $report [format "total %.4f mW, banks (Liberty only) %.4f mW, outside the banks %.4f mW" \
  [expr {$total * 1e3}] [expr {$banks * 1e3}] [expr {($total - $banks) * 1e3}]]
close $report
report_power
puts [format "power tree: outside the banks %.4f mW" [expr {($total - $banks) * 1e3}]]
