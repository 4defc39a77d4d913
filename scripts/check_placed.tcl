# One mode of a placed layout, with DEF and SDC from the environment. With
# PHYSICAL set it also judges the timing views, the macros and the supplies.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc verdict {name misses detail} {
  puts "[expr {$misses ? {FAIL} : {PASS}}] $name: $detail"
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $liberty_files $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# CONSTRAINTS
# OpenSTA only warns about a query that matches nothing, so the caller counts
# the warnings between these two lines.
puts "SDC READ BEGIN"
read_sdc $::env(SDC)
puts "SDC READ END"

# UNCONSTRAINED ENDPOINTS
# Outputs without a delay and unclocked register pins count as unconstrained
# endpoints too. The caller reads the report between these two lines.
puts "SETUP CHECK BEGIN"
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock
puts "SETUP CHECK END"

# BOUNDED ENDPOINTS
# OpenSTA counts a pin that only an unclocked input reaches as unconstrained,
# even where a set_max_delay ends on it, as on a hardened block's reset pins.
# Such a pin is listed here with its slack, and the caller takes it as timed.
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach path_end [find_timing_paths -to $pin -path_delay max] {
      if {[$path_end is_path_delay]} {
        puts [format "BOUNDED %s %.1f" $name [expr {[$path_end slack] * 1e12}]]
      }
    }
  }
}

if {![info exists ::env(PHYSICAL)]} {
  exit 0
}

# TIMING VIEWS
# A cell without Liberty leaves its paths untimed without any endpoint
# showing as unconstrained.
set unviewed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    dict incr unviewed [$master getName]
  }
}
verdict views [dict size $unviewed] "[dict size $unviewed] masters without Liberty[expr {[dict size $unviewed] ? ": [join [lrange [dict keys $unviewed] 0 5] {, }]" : ""}]"

# MACROS
set die [$block getDieArea]
set dbu [$block getDefUnits]
set grid [expr {max(1, round(0.001 * $dbu))}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict macros [llength $illegal] "[llength $macros] macros[expr {[llength $illegal] ? ": [join [lrange $illegal 0 3] {; }]" : ", fixed, inside the die, on the grid and apart"}]"

# SUPPLY PINS
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [llength $open] "[llength $open] supply pins off a supply net[expr {[llength $open] ? ": [join [lrange $open 0 3] {, }]" : ""}]"

# SUPPLY GRID
set supplies [lsearch -all -inline -not [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : ""}}] {}]
set broken {}
foreach net $supplies {
  if {[catch {check_power_grid -net $net} message]} {
    lappend broken "$net: $message"
  }
}
if {[llength $supplies] < 2} {
  lappend broken "only [llength $supplies] supply nets"
}
verdict supply_grid [llength $broken] "[expr {[llength $broken] ? [join $broken {; }] : "nets [join $supplies {, }] reach every instance"}]"
