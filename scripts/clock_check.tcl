# INPUTS
# Every input is required. CLOCK_SPEF may name a parasitics file or be
# "estimate", which stands placement estimates in for extracted wires and
# marks every figure as estimated.
foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_MODE CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock check: $name is not set"
  }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set spef $::env(CLOCK_SPEF)
set estimated [expr {$spef eq "estimate"}]
if {$corner ni {slow typical fast}} {
  error "clock check: CLOCK_CORNER is $corner, not slow, typical or fast"
}
source [file join [file dirname [info script]] .. flow common.tcl]

set inputs [concat $::env(CLOCK_DB) $::env(CLOCK_SDC) $liberty_files $::env(EXTRA_LIBS) $::env(EXTRA_LEFS)]
if {!$estimated} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file exists $file]} {
    error "clock check: $file is missing"
  }
}
if {[llength $hold_liberty_files] > 0} {
  error "clock check: hold libraries are set, but a run reads one corner alone"
}

# A library of another corner would mix its delays into this one's.
set corner_tags {slow SS typical TT fast FF}
foreach file [concat $liberty_files $::env(EXTRA_LIBS)] {
  set name [file tail $file]
  if {[regexp {_(SS|TT|FF)_} $name -> tag] && $tag ne [dict get $corner_tags $corner]} {
    error "clock check: $name belongs to another corner than $corner"
  }
  if {[regexp {_(slow|typical|fast)\.lib} $name -> tag] && $tag ne $corner} {
    error "clock check: $name belongs to another corner than $corner"
  }
}

file mkdir $::env(CLOCK_OUT)
set label "${level}_${corner}_$mode"
set detail_file $::env(CLOCK_OUT)/clocks_$label.txt
set pin_file $::env(CLOCK_OUT)/clocks_${label}_pins.txt

# DESIGN
read_libraries
if {[file extension $::env(CLOCK_DB)] eq ".def"} {
  read_def $::env(CLOCK_DB)
} else {
  read_db $::env(CLOCK_DB)
}
set block [ord::get_db_block]

# CONSTRAINTS
# Slew limits of the mode are recorded as the constraints set them, since the
# timer gives no way to read them back. Each entry holds the kind of object
# (design, clock or port), its name, the edges and the limit in ps.
set sdc_limits {}
rename set_max_transition clock_check_set_max_transition
proc set_max_transition {args} {
  set edges {}
  set paths {}
  set words {}
  foreach word $args {
    switch -- $word {
      -rise { lappend edges rise }
      -fall { lappend edges fall }
      -clock_path { lappend paths clock }
      -data_path { lappend paths data }
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "clock check: cannot read 'set_max_transition $args'"
  }
  lassign $words value objects
  if {[llength $edges] == 0} {
    set edges {rise fall}
  }
  foreach object $objects {
    if {$object eq [current_design]} {
      set kind design
      set name $object
    } elseif {[string match *_p_Clock $object]} {
      set kind clock
      set name [get_name $object]
    } elseif {[string match *_p_Port $object]} {
      set kind port
      set name [get_full_name $object]
    } else {
      error "clock check: set_max_transition on '$object', which is no design, clock or port"
    }
    # A data-path limit on a clock leaves its tree free.
    if {$kind eq "clock" && [llength $paths] > 0 && "clock" ni $paths} { continue }
    lappend ::sdc_limits [list $kind $name $edges $value]
  }
  clock_check_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
rename set_max_transition ""
rename clock_check_set_max_transition set_max_transition
source $rc_script
set_propagated_clock [all_clocks]

# PARASITICS
if {$estimated} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Drivers that the timer finds without parasitics, whole or in part.
set unannotated {}
if {!$estimated} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts 0
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
      incr counts
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated $name 1
    } elseif {[string trim $line] ne ""} {
      error "clock check: cannot read the annotation report line '$line'"
    }
  }
  if {$counts != 2} {
    error "clock check: the annotation report has no count of unannotated drivers"
  }
}

# TREES
# Every pin of a clock's nets, from its port through buffers, inverters,
# clock gates and muxes to the register and macro clock pins. The walk goes
# on only through outputs that the timer counts as clock network in this
# mode. A load that is neither a register clock pin, a macro pin nor a cell
# of the tree is listed apart.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock check: clock port $port has no net"
  }
  set tree(pins) {}
  set tree(sinks) {}
  set tree(others) {}
  set tree(blocks) {}
  set tree(roles) {}
  set tree(drivers) [list [list [[$bterm getNet] getName] $port]]
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend tree(pins) [$bterm getName]
        dict set tree(roles) [$bterm getName] "output port"
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
      lappend tree(pins) $name
      set outputs {}
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
        set out_pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        set out_name [get_full_name $out_pin]
        if {[llength [get_property $out_pin clocks]] > 0} {
          lappend outputs [list $term $out_name]
        }
      }
      if {[llength $outputs] > 0} {
        dict set tree(roles) $name "cell input"
        foreach output $outputs {
          lassign $output term out_name
          lappend tree(pins) $out_name
          dict set tree(roles) $out_name "cell output"
          lappend tree(drivers) [list [[$term getNet] getName] $out_name]
          lappend queue [$term getNet]
        }
      } elseif {[[$inst getMaster] isBlock] && [get_property [get_pins $name] is_clock]} {
        lappend tree(sinks) $name
        lappend tree(blocks) $name [list [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        dict set tree(roles) $name "macro clock"
      } elseif {[get_property [get_pins $name] is_register_clock]} {
        lappend tree(sinks) $name
        dict set tree(roles) $name "register clock"
      } else {
        lappend tree(others) $name
        dict set tree(roles) $name "other load"
      }
    }
  }
  return [array get tree]
}

# CLOCK TREE DELAY OF A VIEW
# A hardened block's timing view gives the delay from its clock pin to its
# registers as min and max clock tree path tables over the input slew. The
# timer adds them only inside its latency report, so they are read here
# from the Liberty text and checked against that report below.
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return $index }
      }
    }
  }
  error "clock check: unbalanced group in a timing view"
}

proc numbers {quoted} {
  return [lmap value [split [string map {\" "" \\ "" " " ""} $quoted] ,] {
    if {$value eq ""} continue
    set value
  }]
}

proc view_tables {file cell pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" $text cell_at]} {
    error "clock check: $file has no cell $cell"
  }
  set cell_text [string range $text [lindex $cell_at 1] [group_end $text [lindex $cell_at 1]]]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\\\{" $cell_text pin_at]} {
    error "clock check: $file has no pin $pin in $cell"
  }
  set pin_text [string range $cell_text [lindex $pin_at 1] [group_end $cell_text [lindex $pin_at 1]]]
  set tables {}
  set start 0
  while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $pin_text timing_at]} {
    set close [group_end $pin_text [lindex $timing_at 1]]
    set timing [string range $pin_text [lindex $timing_at 1] $close]
    set start $close
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $timing -> side]} { continue }
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $timing -> template body]} {
      error "clock check: the ${side}_clock_tree_path of $cell/$pin in $file has no cell_rise table"
    }
    if {![regexp {values\s*\(([^\)]*)\)} $body -> values]} {
      error "clock check: cannot read the ${side}_clock_tree_path table of $cell/$pin in $file"
    }
    if {![regexp {index_1\s*\(([^\)]*)\)} $body -> index]} {
      set pattern "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\\{(\[^\\\}\]*)\\\}"
      if {![regexp $pattern $text -> template_body] || ![regexp {index_1\s*\(([^\)]*)\)} $template_body -> index]} {
        error "clock check: cannot read the template $template in $file"
      }
      if {![regexp {variable_1\s*:\s*input_net_transition} $template_body]} {
        error "clock check: the template $template in $file is not indexed by input slew"
      }
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      error "clock check: cannot read the time unit of $file"
    }
    set scale [dict get {ps 1.0 ns 1000.0} $unit]
    set slews [lmap value [numbers $index] { expr {$value * $scale} }]
    set delays [lmap value [numbers $values] { expr {$value * $scale} }]
    if {[llength $slews] < 2 || [llength $slews] != [llength $delays]} {
      error "clock check: the ${side}_clock_tree_path table of $cell/$pin in $file is malformed"
    }
    dict set tables $side [list $slews $delays]
  }
  return $tables
}

# Linear in the slew, and carried on past either end as the timer does.
proc table_delay {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$slew < [lindex $slews [expr {$index + 1}]]} { break }
  }
  set x0 [lindex $slews $index]
  set x1 [lindex $slews [expr {$index + 1}]]
  set y0 [lindex $delays $index]
  set y1 [lindex $delays [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# LIMITS
# ASAP7 limits clock slew at the typical corner. The constraints can add
# their own limit, which holds at every corner.
proc slew_limit {clock pin edge} {
  set limit ""
  if {$::corner eq "typical"} {
    set limit $::clock_slew_limit
  }
  foreach entry $::sdc_limits {
    lassign $entry kind name edges value
    if {$edge ni $edges} { continue }
    if {$kind eq "design" || ($kind eq "clock" && $name eq $clock) || ($kind eq "port" && $name eq $pin)} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  return $limit
}

# FIGURES
# Latency is the rising edge's arrival at each sink, early and late with the
# mode's derates, as the timer's latency report gives it. A hardened block's
# sink adds its view's clock tree delay at the slew of that edge. Skew is
# the latest late latency less the earliest early one.
set rows {}
set pin_rows {}
set block_rows {}
set details {}
set misses {}
set view_cache {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  set port [expr {[llength $sources] == 1 ? [get_full_name [lindex $sources 0]] : ""}]
  if {$port eq "" || [get_ports -quiet $port] eq ""} {
    lappend misses "$clock_name has no single source port"
    continue
  }
  array set tree [walk_tree $port]

  # Parasitics of every net of the tree
  set open_nets {}
  foreach driver $tree(drivers) {
    lassign $driver net_name driver_name
    if {[dict exists $unannotated $driver_name]} {
      lappend open_nets $net_name
    }
  }
  if {[llength $open_nets] > 0} {
    lappend misses "$clock_name: [llength $open_nets] nets of the tree have no parasitics, first [lrange $open_nets 0 4]"
  }

  # Latency at the sinks
  set early_values {}
  set late_values {}
  set blocks 0
  set untimed {}
  foreach name [lsort -dictionary $tree(sinks)] {
    set pin [get_pins $name]
    set pin_clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$pin_clocks ne [list $clock_name]} {
      lappend untimed "$name ($pin_clocks)"
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![is_time $early] || ![is_time $late]} {
      lappend untimed $name
      continue
    }
    if {[dict exists $tree(blocks) $name]} {
      lassign [dict get $tree(blocks) $name] master_name term_name
      set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
      if {$lib_cell eq ""} {
        error "clock check: the block $master_name has no timing view"
      }
      set file [get_property [get_property $lib_cell library] filename]
      set key "$file $master_name $term_name"
      if {![dict exists $view_cache $key]} {
        dict set view_cache $key [view_tables $file $master_name $term_name]
      }
      set tables [dict get $view_cache $key]
      if {[dict size $tables] == 1} {
        error "clock check: $key has a clock tree path table of one side only"
      }
      if {[dict size $tables] == 2} {
        set pin_early $early
        set pin_late $late
        set early [expr {$early + [table_delay [dict get $tables min] [get_property $pin slew_min_rise]]}]
        set late [expr {$late + [table_delay [dict get $tables max] [get_property $pin slew_max_rise]]}]
        lappend block_rows [format "%-9s %-28s %7.1f %7.1f %7.1f %7.1f" $clock_name $name \
          $pin_early $pin_late $early $late]
        incr blocks
      }
    }
    lappend early_values $early
    lappend late_values $late
  }
  # Every register and macro that the timer finds on this clock must be a
  # sink of the walked tree, and the other way round.
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {$clock_name in [lmap item [get_property $pin clocks] { get_name $item }]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  set walked {}
  foreach name $tree(sinks) {
    dict set walked $name 1
  }
  set off_tree [lmap name [dict keys $registers] { if {[dict exists $walked $name]} continue; set name }]
  set unregistered [lmap name [dict keys $walked] { if {[dict exists $registers $name]} continue; set name }]
  if {[llength $off_tree] > 0} {
    lappend misses "$clock_name: [llength $off_tree] register clock pins lie off the tree, first [lrange $off_tree 0 4]"
  }
  if {[llength $unregistered] > 0} {
    lappend misses "$clock_name: [llength $unregistered] sinks are no register of this clock, first [lrange $unregistered 0 4]"
  }
  if {[llength $untimed] > 0} {
    lappend misses "$clock_name: [llength $untimed] sinks without a latency of this clock alone, first [lrange $untimed 0 4]"
  }
  if {[llength $early_values] == 0} {
    lappend misses "$clock_name: the tree has no sinks"
    set first "-"
    set last "-"
    set skew "-"
  } else {
    set first [tcl::mathfunc::min {*}$early_values]
    set last [tcl::mathfunc::max {*}$late_values]
    set skew [format %.1f [expr {$last - $first}]]

    # The timer's own report must give the same extremes.
    with_output_to_variable latency_report {
      report_clock_latency -clocks $clock_name -include_internal_latency -digits 3
    }
    set section ""
    set reported {}
    foreach line [split $latency_report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
        set section $from
      } elseif {$section eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
        set reported [list $low $high]
      }
    }
    if {[llength $reported] != 2} {
      error "clock check: cannot read the timer's latency report of $clock_name"
    }
    if {abs([lindex $reported 0] - $first) > 0.05 || abs([lindex $reported 1] - $last) > 0.05} {
      lappend misses [format "%s: latency %.1f to %.1f ps here, %.1f to %.1f ps in the timer's report" \
        $clock_name $first $last {*}$reported]
    }
    set first [format %.1f $first]
    set last [format %.1f $last]
  }

  # Slew at every pin of the tree, the port included
  dict set tree(roles) $port "clock port"
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  set limits {}
  set role_counts {}
  foreach name [lsort -unique [concat [list $port] $tree(pins)]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
      set cell port
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set role [dict get $tree(roles) $name]
    dict incr role_counts $role
    set pin_slews {}
    set pin_limits {}
    set pin_over 0
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![is_time $slew]} {
        lappend misses "$clock_name: no slew at $name"
        lappend pin_slews -
        lappend pin_limits -
        continue
      }
      lappend pin_slews [format %.1f $slew]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      set limit [slew_limit $clock_name $name $edge]
      lappend pin_limits [expr {$limit eq "" ? "-" : $limit}]
      if {$limit ne ""} {
        dict set limits $limit 1
        if {$slew > $limit} {
          set pin_over 1
          lappend over [list $slew [format "%s %s %s %.1f > %s" $name $cell $edge $slew $limit]]
        }
      }
    }
    set pin_worst [tcl::mathfunc::max {*}[lmap value $pin_slews { expr {$value eq "-" ? 0 : $value} }]]
    set row [format "%-9s %-48s %-26s %-14s %6s %6s %10s %10s" $clock_name $name $cell $role {*}$pin_slews {*}$pin_limits]
    lappend pin_rows [list $pin_worst [expr {$pin_over ? "$row over" : $row}]]
  }
  set limit_text [expr {[dict size $limits] ? [join [lsort -real [dict keys $limits]] /] : "none"}]
  set over [lmap item [lsort -real -decreasing -index 0 $over] { lindex $item 1 }]
  if {[llength $over] > 0} {
    lappend misses "$clock_name: [llength $over] tree pin edges over the slew limit, worst [join [lrange $over 0 2] {, }]"
  }
  foreach line $over {
    lappend details "over: $line"
  }
  lappend details "$clock_name pins read by role: [join [lmap {role count} [lsort -stride 2 $role_counts] { string cat $role " " $count }] {, }]"
  if {[llength $tree(others)] > 0} {
    lappend details "$clock_name reaches [llength $tree(others)] other loads, first [lrange $tree(others) 0 4]"
  }
  lappend rows [format "%-7s %-8s %-6s %-9s %6d %6d %8s %8s %7s %7.1f %-8s %5d  %s" $level $corner $mode $clock_name \
    [llength $tree(sinks)] $blocks $first $last $skew $worst_slew $limit_text [llength $over] $worst_pin]
  array unset tree
}

# REPORT
set header [format "%-7s %-8s %-6s %-9s %6s %6s %8s %8s %7s %7s %-8s %5s  %s" level corner mode clock sinks blocks \
  "min ps" "max ps" "skew" "slew ps" limit over "worst slew pin"]
set channel [open $detail_file w]
if {$estimated} {
  puts $channel "ESTIMATED: placement estimates stand in for extracted wires"
}
puts $channel $header
foreach row $rows {
  puts $channel $row
}
if {[llength $block_rows] > 0} {
  puts $channel ""
  puts $channel "Latency in ps at each block's clock pin and at its registers through its view"
  puts $channel [format "%-9s %-28s %7s %7s %7s %7s" clock pin "early" "late" "early" "late"]
  foreach line $block_rows {
    puts $channel $line
  }
}
if {[llength $details] > 0} {
  puts $channel ""
}
foreach line $details {
  puts $channel $line
}
foreach miss $misses {
  puts $channel "miss: $miss"
}
close $channel

# Every tree pin, worst slew first
set channel [open $pin_file w]
if {$estimated} {
  puts $channel "ESTIMATED: placement estimates stand in for extracted wires"
}
puts $channel [format "%-9s %-48s %-26s %-14s %6s %6s %10s %10s" clock pin cell role rise fall "rise limit" "fall limit"]
foreach row [lsort -real -decreasing -index 0 $pin_rows] {
  puts $channel [lindex $row 1]
}
close $channel

set note [expr {$estimated ? " (estimated wires)" : ""}]
puts "CLOCK HEADER $header"
foreach row $rows {
  puts "CLOCK ROW $row"
}
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "clock check: $miss"
  }
  set over_lines [lsearch -all -inline $details "over: *"]
  foreach line [lrange $over_lines 0 19] {
    puts "clock check: $line"
  }
  if {[llength $over_lines] > 20} {
    puts "clock check: [expr {[llength $over_lines] - 20}] more pin edges over the limit in $detail_file"
  }
  error "clock check: FAIL $label$note, [llength $misses] misses, see $detail_file"
}
puts "clock check: PASS $label$note"
