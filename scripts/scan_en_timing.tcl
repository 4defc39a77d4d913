# INPUTS
# Every input is required, and a missing or unread file stops the run.
foreach name {SCAN_EN_LEVEL SCAN_EN_CORNER SCAN_EN_LIBS SCAN_EN_NETLIST SCAN_EN_SPEF SCAN_EN_SDC SCAN_EN_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_en timing: $name is not set"
  }
}
set level $::env(SCAN_EN_LEVEL)
set corner $::env(SCAN_EN_CORNER)
if {$level ni {tile column flat}} {
  error "scan_en timing: SCAN_EN_LEVEL is $level, not tile, column or flat"
}
if {$corner ni {slow fast}} {
  error "scan_en timing: SCAN_EN_CORNER is $corner, not slow or fast"
}
set level_inputs [dict get {tile {} column SCAN_EN_TILE_LIB flat {SCAN_EN_TILE_NETLIST SCAN_EN_TILE_SPEF}} $level]
foreach name $level_inputs {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_en timing: $name is not set, and the $level run needs it"
  }
}
set files [concat $::env(SCAN_EN_LIBS) $::env(SCAN_EN_NETLIST) $::env(SCAN_EN_SPEF) $::env(SCAN_EN_SDC)]
foreach name $level_inputs {
  lappend files $::env($name)
}
foreach file $files {
  if {![file isfile $file] || ![file readable $file]} {
    error "scan_en timing: $file is missing"
  }
}
set out $::env(SCAN_EN_OUT)
file mkdir $out
set label ${level}_$corner
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  lappend tiles u_tile$index
}

proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  return [format %+.1f $value]
}

proc count {number noun} {
  return "$number $noun[expr {$number == 1 ? {} : {s}}]"
}

# LIBRARIES
# One corner a session, so that no corner's delays leak into another.
foreach lib $::env(SCAN_EN_LIBS) {
  read_liberty $lib
}

# DESIGN
# The column run takes each tile as its timing view of the same corner, and
# the flat run takes each tile as its routed netlist.
switch $level {
  tile {
    read_verilog $::env(SCAN_EN_NETLIST)
    link_design tile
  }
  column {
    read_liberty $::env(SCAN_EN_TILE_LIB)
    read_verilog $::env(SCAN_EN_NETLIST)
    link_design column
  }
  flat {
    read_verilog $::env(SCAN_EN_TILE_NETLIST)
    read_verilog $::env(SCAN_EN_NETLIST)
    link_design column
  }
}
if {$level ne "tile"} {
  foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq "" || [get_property $cell ref_name] ne "tile"} {
      error "scan_en timing: $tile is not an instance of the tile"
    }
    set hierarchical [get_property $cell is_hierarchical]
    if {$hierarchical != ($level eq "flat")} {
      error "scan_en timing: $tile is read as [expr {$hierarchical ? {its netlist} : {its timing view}}] in the $level run"
    }
  }
}

# A cell without a timing model may stand only where nothing connects to it,
# as fill and tap cells do.
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]
      && [llength [get_pins -quiet -of_objects $cell]] > 0} {
    dict incr unmodelled [get_property $cell ref_name]
  }
}
if {[dict size $unmodelled] > 0} {
  error "scan_en timing: connected cells without a timing model: $unmodelled"
}

# PARASITICS
read_spef $::env(SCAN_EN_SPEF)
if {$level eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(SCAN_EN_TILE_SPEF)
  }
}

# A driver without parasitics passes only where its net has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set listing ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    dict set counts full $count
    set listing full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    dict set counts partial $count
    set listing partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing ne ""} {
    set driver [get_pins -quiet $name]
    set others 1
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
      set others 0
    }
    if {$driver eq ""} {
      error "scan_en timing: cannot find the driver $name of the annotation report"
    }
    set net [get_property $driver net]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - $others}]
    if {$listing eq "partial" || $loads > 0} {
      lappend missing $name
    }
  } elseif {[string trim $line] ne ""} {
    error "scan_en timing: cannot read the annotation report line '$line'"
  }
}
if {[dict size $counts] != 2} {
  error "scan_en timing: the annotation report has no count of unannotated drivers"
}
if {[llength $missing] > 0} {
  error "scan_en timing: [count [llength $missing] {loaded net}] without parasitics, first [lrange $missing 0 4]"
}

# CONSTRAINTS
# Port delays count from the mean clock arrival at the level's own registers
# on the built tree. In the flat run the tiles' registers are left out of
# that mean, as in the column's own timing, where the tiles are blocks. The
# flat run reads the column's constraints alone. The tile's own exceptions
# cover its crossings, resets and the SRAM's cell delays, and none of them
# lies on a path from scan_en.
# The tile's constraints take their budget revision from budget_revision,
# which SCAN_EN_REVISION sets where it is given.
set ::clock_tree_built 1
set ::budget_corner $corner
if {[info exists ::env(SCAN_EN_REVISION)] && $::env(SCAN_EN_REVISION) ne ""} {
  set ::budget_revision $::env(SCAN_EN_REVISION)
}
if {$level eq "flat"} {
  rename all_registers scan_en_all_registers
  proc all_registers {args} {
    lmap object [scan_en_all_registers {*}$args] {
      if {[lindex [split [get_full_name $object] /] 0] in $::tiles} { continue }
      set object
    }
  }
}

# A query of the constraints that matches nothing stops the run, except
# where the clock arrival procedures ask.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command scan_en_$command
  proc $command {args} [string map [list COMMAND $command] {
    set objects [scan_en_COMMAND {*}$args]
    set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : ""}]
    if {[llength $objects] == 0 && "-quiet" ni $args && ![string match *arrival* $caller]} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $objects
  }]
}
set failed [catch {read_sdc $::env(SCAN_EN_SDC)} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename scan_en_$command $command
}
if {$level eq "flat"} {
  rename all_registers ""
  rename scan_en_all_registers all_registers
}
if {$failed} {
  error "scan_en timing: cannot read $::env(SCAN_EN_SDC): $message"
}
if {[llength $empty_queries] > 0} {
  error "scan_en timing: constraints of $::env(SCAN_EN_SDC) match nothing: [join $empty_queries {; }]"
}
set_propagated_clock [all_clocks]

# SOURCE
set source [get_ports -quiet scan_en]
if {$source eq ""} {
  error "scan_en timing: the design has no port scan_en"
}
set loads [get_pins -quiet -of_objects [get_nets -of_objects $source]]
if {[llength $loads] == 0} {
  error "scan_en timing: scan_en drives nothing"
}
if {[sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
  error "scan_en timing: $::env(SCAN_EN_SDC) holds scan_en constant, so nothing from it is timed"
}

# ENDPOINTS
# Every pin with a check that scan_en reaches must be timed from it. At the
# column a tile is its timing view of the scan_en mode, whose scan_en pin has
# setup and hold checks. A tile pin without them means that a view of
# another mode was read, which holds scan_en at a constant, and fails.
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_property $pin instance]
  set view [get_property $cell liberty_cell]
  if {[get_property $cell is_clock_gate]} {
    return "clock gate [get_property $pin lib_pin_name]"
  }
  if {[get_property $view is_memory] || [get_property $cell is_macro]} {
    return "macro [get_property $view name]/[get_property $pin lib_pin_name]"
  }
  if {[get_property $cell is_sequential]} {
    return "register [get_property $pin lib_pin_name]"
  }
  return "other [get_property $view name]/[get_property $pin lib_pin_name]"
}

set endpoints {}
set untimed_tile_pins {}
foreach pin [get_fanout -from $source -endpoints_only -flat] {
  if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} { continue }
  set name [get_full_name $pin]
  if {$level eq "column" && [lindex [split $name /] 0] in $tiles} {
    continue
  }
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { continue }
  dict set endpoints $name [endpoint_kind $pin]
}
if {$level eq "column"} {
  foreach tile $tiles {
    set pin [get_pins -quiet $tile/scan_en]
    if {$pin eq "" || [get_property [get_property $pin net] name] eq ""} {
      error "scan_en timing: $tile/scan_en is not connected"
    }
    set checked [find_timing_paths -to $pin -path_delay min_max -group_path_count 1]
    if {[llength $checked] > 0} {
      dict set endpoints $tile/scan_en "tile view"
    } else {
      lappend untimed_tile_pins $tile/scan_en
    }
  }
}
if {[dict size $endpoints] == 0} {
  error "scan_en timing: scan_en reaches no pin with a timing check"
}

# CHECKS
# One path a side for every endpoint, with its slack. An endpoint without a
# path on a side is unconstrained from scan_en.
set results {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set slacks {}
  foreach path [find_timing_paths -from $source -path_delay $side -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![is_time $slack]} { continue }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  set unconstrained {}
  set counts {}
  set kinds {}
  dict for {name kind} $endpoints {
    if {![dict exists $slacks $name]} {
      lappend unconstrained $name
      continue
    }
    dict incr counts $kind
    set slack [dict get $slacks $name]
    if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0]} {
      dict set kinds $kind [list $slack $name]
    }
  }
  set worst ""
  dict for {name slack} $slacks {
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  set violations [llength [lmap slack [dict values $slacks] { if {$slack < 0} { set slack } else continue }]]
  dict set results $side [dict create check $check worst $worst counts $counts kinds $kinds \
    unconstrained $unconstrained violations $violations timed [dict size $slacks]]
}

# REPORT
set report [open $out/scan_en_$label.rpt w]
puts $report "scan_en timing of the $level at the $corner corner"
puts $report "constraints $::env(SCAN_EN_SDC)"
puts $report "netlist $::env(SCAN_EN_NETLIST), parasitics $::env(SCAN_EN_SPEF)"
switch $level {
  column { puts $report "each tile as its timing view $::env(SCAN_EN_TILE_LIB)" }
  flat { puts $report "each tile as $::env(SCAN_EN_TILE_NETLIST) with $::env(SCAN_EN_TILE_SPEF)" }
}
puts $report ""
puts $report "Slack is in ps, the worst over the endpoints of each kind."
foreach side {max min} {
  set result [dict get $results $side]
  puts $report ""
  puts $report "[string totitle [dict get $result check]]: [dict get $result timed] endpoints timed,\
    [llength [dict get $result unconstrained]] unconstrained, [dict get $result violations] violated"
  puts $report [format "%-44s %9s %9s  %s" kind endpoints slack "worst endpoint"]
  foreach kind [lsort [dict keys [dict get $result kinds]]] {
    lassign [dict get $result kinds $kind] slack name
    puts $report [format "%-44s %9d %9s  %s" $kind [dict get $result counts $kind] [ps $slack] $name]
  }
  foreach name [lrange [dict get $result unconstrained] 0 19] {
    puts $report "unconstrained: $name ([dict get $endpoints $name])"
  }
}
if {[llength $untimed_tile_pins] > 0} {
  puts $report ""
  puts $report "Tile pins without a check in the tile's view: [join $untimed_tile_pins {, }]"
}
close $report
foreach side {max min} {
  report_checks -from $source -path_delay $side -group_path_count 10 -format end -digits 1 >> $out/scan_en_$label.rpt
  report_checks -from $source -path_delay $side -group_path_count 2 -fields {slew cap fanout} -digits 1 \
    >> $out/scan_en_$label.rpt
}

# VERDICT
set failures {}
foreach side {max min} {
  set result [dict get $results $side]
  lassign [dict get $result worst] slack name
  if {$name eq ""} {
    puts "scan_en timing: $level, $corner corner, no [dict get $result check] path from scan_en"
  } else {
    puts "scan_en timing: $level, $corner corner, [dict get $result check] [ps $slack] ps at $name,\
      [dict get $result timed] endpoints"
  }
  if {[dict get $result violations] > 0} {
    lappend failures "[count [dict get $result violations] "[dict get $result check] violation"], worst [ps $slack] ps at $name"
  }
  if {[llength [dict get $result unconstrained]] > 0} {
    lappend failures "[count [llength [dict get $result unconstrained]] endpoint] without a [dict get $result check]\
      path from scan_en, first [lindex [dict get $result unconstrained] 0]"
  }
}
if {[llength $untimed_tile_pins] > 0} {
  lappend failures "[count [llength $untimed_tile_pins] {tile pin}] without a check in the tile's view\
    [file tail $::env(SCAN_EN_TILE_LIB)], first [lindex $untimed_tile_pins 0]"
}
foreach failure $failures {
  puts "scan_en timing: FAIL, $failure"
}
if {[llength $failures] > 0} {
  error "scan_en timing: FAIL, $level at the $corner corner: [join $failures {, }]"
}
puts "scan_en timing: PASS, $level at the $corner corner, report $out/scan_en_$label.rpt"
