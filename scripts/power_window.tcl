# INPUTS
# POWER_MACRO_MW adds a fixed power to every instance of a macro, as name and
# milliwatts. POWER_BLOCKS names, for each hardened block, the report of its
# own run in the same window, whose total stands for every instance of it.
foreach name {POWER_LEVEL POWER_WINDOW POWER_DB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power window: $name is not set"
  }
}
set level $::env(POWER_LEVEL)
set window $::env(POWER_WINDOW)
set scope $::env(POWER_SCOPE)
set activity $::env(POWER_ACTIVITY)
set macro_mw {}
if {[info exists ::env(POWER_MACRO_MW)]} {
  set macro_mw $::env(POWER_MACRO_MW)
}
set blocks {}
if {[info exists ::env(POWER_BLOCKS)]} {
  set blocks $::env(POWER_BLOCKS)
}
set min_annotated 0.95
source [file join [file dirname [info script]] .. flow common.tcl]

set inputs [concat $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC) $activity $liberty_files \
  $::env(EXTRA_LIBS) $::env(EXTRA_LEFS) [dict values $blocks]]
foreach file $inputs {
  if {![file exists $file]} {
    error "power window: $file is missing"
  }
}

# Power is taken at the typical corner alone.
foreach file [concat $liberty_files $::env(EXTRA_LIBS)] {
  set name [file tail $file]
  if {[regexp {_(SS|FF)_} $name] || [regexp {_(slow|fast)\.lib} $name]} {
    error "power window: $name is not a typical library"
  }
}

# Each block's total comes from the line that its own run wrote.
set block_mw {}
dict for {master report} $blocks {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^POWER PASS} $text] || ![regexp -line {^FIGURE total_mw ([0-9.eE+-]+)$} $text -> value]} {
    error "power window: $report holds no passed total for $master"
  }
  dict set block_mw $master $value
}

# DESIGN
read_libraries
if {[file extension $::env(POWER_DB)] eq ".def"} {
  read_def $::env(POWER_DB)
} else {
  read_db $::env(POWER_DB)
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
set channel [open $activity]
set head [read $channel 4096]
close $channel
if {![regexp {\(DURATION ([0-9]+)\)} $head -> duration] || ![regexp {\(TIMESCALE ([0-9]+) ?([a-z]+)\)} $head -> step unit]} {
  error "power window: $activity has no duration or time scale"
}
set window_ns [expr {$duration * $step * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
read_saif -scope $scope $activity

# CLOCKS
# Pins on a clock tree ahead of any gate take their activity from the clock
# definition, not from the file, so the run's clocks must have the periods
# of the constraints.
set channel [open $activity]
set ports [read $channel 1000000]
close $channel
set clock_lines {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set port [get_full_name $source]
    set pattern [format {\n\(%s \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)} $port]
    if {![regexp $pattern $ports -> toggles] || $toggles == 0} {
      error "power window: $activity has no toggles of the clock port $port"
    }
    set run_ns [expr {2.0 * $window_ns / $toggles}]
    set sdc_ns [expr {[$clock period] * 1e9}]
    if {abs($run_ns - $sdc_ns) > 0.01 * $sdc_ns} {
      error [format "power window: %s runs at %.4f ns in the activity file against %.4f ns in the constraints" $port $run_ns $sdc_ns]
    }
    lappend clock_lines [format "clock        %s at %.4f ns in the run, %.4f ns in the constraints" $port $run_ns $sdc_ns]
  }
}

# PINS
# Every signal pin of a cell with a timing view counts. It has activity from
# the file, or from its clock on a tree ahead of any gate.
set pins 0
set origins {}
set unmodelled {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]] > 0} {
      lappend unmodelled [get_full_name $inst]
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
if {[llength $unmodelled] > 0} {
  error "power window: [llength $unmodelled] instances have no timing view, first [lindex $unmodelled 0]"
}
proc origin_count {name} {
  if {[dict exists $::origins $name]} { return [dict get $::origins $name] }
  return 0
}
set from_file [origin_count saif]
set from_clock [origin_count clock]
set annotated [expr {$pins > 0 ? double($from_file + $from_clock) / $pins : 0.0}]

# GROUPS
# Macros first, then every cell that drives a clock (gates and tree
# buffers), then registers, and the rest as combinational.
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { dict set macro_masters [$master getName] 1 }
  }
}
proc group_of {inst} {
  if {[dict exists $::macro_masters [get_property $inst ref_name]]} {
    return macro
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} { return clock }
  }
  if {[dict exists $::registers [get_full_name $inst]]} { return sequential }
  return combinational
}

set groups {clock sequential combinational macro}
foreach group $groups {
  foreach part {internal switching leakage} { dict set figures $group $part 0.0 }
}
set macros {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set group [group_of $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  foreach part {internal switching leakage} {
    dict set figures $group $part [expr {[dict get $figures $group $part] + [set $part] * 1e3}]
  }
  if {$group eq "macro"} {
    dict lappend macros [get_property $inst ref_name] [get_full_name $inst]
  }
}

proc total_of {group} {
  set sum 0.0
  foreach part {internal switching leakage} { set sum [expr {$sum + [dict get $::figures $group $part]}] }
  return $sum
}
set cells_mw 0.0
foreach group $groups { set cells_mw [expr {$cells_mw + [total_of $group]}] }
set design_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
if {abs($cells_mw - $design_mw) > 1e-3 * $design_mw} {
  error "power window: the groups add up to $cells_mw mW against $design_mw mW for the design"
}

# MACROS AND BLOCKS
# A hardened block's own cells are in its own figure, which replaces what its
# timing view gives. A fixed figure per macro is added on top of its view.
set added_mw 0.0
set replaced_mw 0.0
set macro_lines {}
dict for {master names} $macros {
  set count [llength $names]
  if {[dict exists $block_mw $master]} {
    set each [dict get $block_mw $master]
    foreach name $names {
      lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
      set replaced_mw [expr {$replaced_mw + ($internal + $switching + $leakage) * 1e3}]
    }
    set added_mw [expr {$added_mw + $count * $each}]
    lappend macro_lines [format "%-16s %3d x %8.3f mW from its own run = %8.3f mW, in place of %.3f mW from its timing view" \
      $master $count $each [expr {$count * $each}] $replaced_mw]
  } elseif {[dict exists $macro_mw $master]} {
    set each [dict get $macro_mw $master]
    set added_mw [expr {$added_mw + $count * $each}]
    lappend macro_lines [format "%-16s %3d x %8.3f mW added = %8.3f mW, the stated assumption for a bank at full activity" \
      $master $count $each [expr {$count * $each}]]
  } else {
    lappend macro_lines [format "%-16s %3d, from its timing view alone" $master $count]
  }
}
set total_mw [expr {$cells_mw - $replaced_mw + $added_mw}]

# REPORT
set lines {}
lappend lines "power window: $level, $window, typical corner"
lappend lines "database     $::env(POWER_DB)"
lappend lines "parasitics   $::env(POWER_SPEF)"
lappend lines "constraints  $::env(POWER_SDC)"
lappend lines "activity     $activity (scope $scope), [format %.3f $window_ns] ns"
lappend lines {*}$clock_lines
lappend lines [format "pins         %d, %.2f%% annotated: %d from the activity file, %d from the clock definition, %d otherwise" \
  $pins [expr {100.0 * $annotated}] $from_file $from_clock [expr {$pins - $from_file - $from_clock}]]
lappend lines ""
lappend lines [format "%-26s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group $groups {
  set label $group
  if {$group eq "macro"} { set label "macro (timing views)" }
  lappend lines [format "%-26s %12.4f %12.4f %12.4f %12.4f" $label \
    [dict get $figures $group internal] [dict get $figures $group switching] [dict get $figures $group leakage] [total_of $group]]
}
foreach part {internal switching leakage} {
  set sum($part) 0.0
  foreach group $groups { set sum($part) [expr {$sum($part) + [dict get $figures $group $part]}] }
}
lappend lines [format "%-26s %12.4f %12.4f %12.4f %12.4f" "cells and views" $sum(internal) $sum(switching) $sum(leakage) $cells_mw]
lappend lines ""
lappend lines {*}$macro_lines
lappend lines [format "%-26s %12.4f" "total" $total_mw]
lappend lines ""
lappend lines [format "FIGURE total_mw %.4f" $total_mw]
lappend lines [format "FIGURE total_without_added_mw %.4f" [expr {$cells_mw - $replaced_mw}]]
lappend lines [format "FIGURE added_mw %.4f" [expr {$added_mw - $replaced_mw}]]
foreach part {internal switching leakage} {
  lappend lines [format "FIGURE %s_mw %.4f" $part $sum($part)]
}
foreach group $groups {
  lappend lines [format "FIGURE %s_mw %.4f" $group [total_of $group]]
}
lappend lines [format "FIGURE annotated_pct %.2f" [expr {100.0 * $annotated}]]
lappend lines [format "FIGURE window_ns %.3f" $window_ns]
if {$annotated < $min_annotated} {
  lappend lines [format "POWER FAIL: %.2f%% of %d pins are annotated from %s under %s, fewer than %.0f%%" \
    [expr {100.0 * $annotated}] $pins [file tail $activity] $scope [expr {100.0 * $min_annotated}]]
} else {
  lappend lines [format "POWER PASS: %.3f mW in the %s window of the %s" $total_mw $window $level]
}

set channel [open $::env(POWER_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_power
if {$annotated < $min_annotated} {
  error "power window: too few pins annotated"
}
