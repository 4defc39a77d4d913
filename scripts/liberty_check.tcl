# INPUTS
foreach name {LIBERTY_CORNER LIBERTY_DB LIBERTY_SPEF LIBERTY_SDC LIBERTY_VIEW LIBERTY_TOLERANCE LIBERTY_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "liberty check: $name is not set"
  }
}
set corner $::env(LIBERTY_CORNER)
set view_file $::env(LIBERTY_VIEW)
set tolerance $::env(LIBERTY_TOLERANCE)
set required_ports {}
if {[info exists ::env(LIBERTY_REQUIRED)]} {
  set required_ports $::env(LIBERTY_REQUIRED)
}
if {$corner ni {slow typical fast}} {
  error "liberty check: LIBERTY_CORNER is $corner, not slow, typical or fast"
}
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  error "liberty check: LIBERTY_TOLERANCE is '$tolerance', not a time in ps"
}
source [file join [file dirname [info script]] .. flow common.tcl]

foreach file [concat $::env(LIBERTY_DB) $::env(LIBERTY_SPEF) $::env(LIBERTY_SDC) $view_file $liberty_files $::env(EXTRA_LIBS) $::env(EXTRA_LEFS)] {
  if {![file exists $file]} {
    error "liberty check: $file is missing"
  }
}
# A library of another corner would mix its delays into this one's. A
# block's view among the extra libraries must be of this corner too.
if {[llength $hold_liberty_files] > 0} {
  error "liberty check: hold libraries are set, but a run reads one corner alone"
}
set corner_tags {slow SS typical TT fast FF}
foreach file [concat $liberty_files $::env(EXTRA_LIBS)] {
  if {[regexp {_(SS|TT|FF)_} [file tail $file] -> tag] && $tag ne [dict get $corner_tags $corner]} {
    error "liberty check: [file tail $file] belongs to another corner than $corner"
  }
}
foreach file $::env(EXTRA_LIBS) {
  if {![regexp {_(slow|typical|fast)\.lib$} [file tail $file] -> tag] || $tag ne $corner} {
    error "liberty check: [file tail $file] is no view of the $corner corner"
  }
}
if {![regexp {_(slow|typical|fast)\.lib$} [file tail $view_file] -> tag] || $tag ne $corner} {
  error "liberty check: [file tail $view_file] is not named as a view of the $corner corner"
}
file mkdir $::env(LIBERTY_OUT)

# DESIGN
# The view is written without port drivers, so the own timing is measured
# the same way, with every port switching at zero slew.
read_libraries
if {[file extension $::env(LIBERTY_DB)] eq ".def"} {
  read_def $::env(LIBERTY_DB)
} else {
  read_db $::env(LIBERTY_DB)
}
set design_name [[ord::get_db_block] getName]
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
source $rc_script
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_SPEF)
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  error "liberty check: the timer does not report in ps"
}

# LIBERTY TEXT
proc group_end {text open file} {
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
  error "liberty check: unbalanced group in [file tail $file]"
}

proc numbers {quoted file} {
  return [lmap value [split [string map {\" "" \\ "" " " "" "\n" "" "\t" ""} $quoted] ,] {
    if {$value eq ""} continue
    if {![string is double -strict $value]} {
      error "liberty check: '$value' in [file tail $file] is no number"
    }
    set value
  }]
}

# Groups of one kind within a text, as {name body} pairs. The scan goes on
# after the end of each group found, so it never looks inside one.
proc groups {text kind file} {
  set found {}
  set start 0
  while {[regexp -indices -start $start "(?:^|\[^A-Za-z_\])$kind\\s*\\(\\s*\"?(\[^\")\]*)\"?\\s*\\)\\s*\\\{" $text at name_at]} {
    set open [lindex $at 1]
    set close [group_end $text $open $file]
    lappend found [list [string range $text {*}$name_at] [string range $text [expr {$open + 1}] [expr {$close - 1}]]]
    set start $close
  }
  return $found
}

proc attribute {text name} {
  if {[regexp "(?:^|\[\\s;\])$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

# A view as its units, its templates and the text of one cell.
proc read_view {file cell} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "liberty check: cannot read the time unit of $file"
  }
  set view [dict create file $file time_scale [dict get {ps 1.0 ns 1000.0} $unit]]
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} [string tolower $text] -> unit]} {
    error "liberty check: cannot read the capacitance unit of $file"
  }
  dict set view cap_scale [dict get {ff 1.0 pf 1000.0} $unit]

  set templates {}
  foreach group [groups $text lu_table_template $file] {
    lassign $group name body
    set template {}
    foreach index {1 2} {
      set variable [attribute $body variable_$index]
      if {$variable eq ""} { continue }
      if {![regexp "index_$index\\s*\\(\\s*(\"\[^\"\]*\")\\s*\\)" $body -> values]} {
        error "liberty check: the template $name has no index_$index"
      }
      lappend template [list $variable [numbers $values $file]]
    }
    dict set templates $name $template
  }
  dict set view templates $templates

  set cells [lmap group [groups $text cell $file] { if {[lindex $group 0] ne $cell} continue; set group }]
  if {[llength $cells] != 1} {
    error "liberty check: $file has [llength $cells] cells named $cell"
  }
  dict set view cell [lindex $cells 0 1]
  return $view
}

# A table as its axes (variable and points) and its rows of values.
proc read_table {view text kind} {
  set file [dict get $view file]
  if {![regexp "$kind\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\\{(\[^\\\}\]*)\\\}" $text -> name body]} {
    return ""
  }
  if {$name eq "scalar"} {
    set axes {}
  } else {
    if {![dict exists $view templates $name]} {
      error "liberty check: the template $name is not defined in [file tail $file]"
    }
    set axes [dict get $view templates $name]
  }
  set count 0
  foreach axis $axes {
    incr count
    if {[regexp "index_$count\\s*\\(\\s*(\"\[^\"\]*\")\\s*\\)" $body -> values]} {
      lset axes [expr {$count - 1}] 1 [numbers $values $file]
    }
  }
  if {![regexp {values\s*\((.*)\)} $body -> values]} {
    error "liberty check: a $kind table in [file tail $file] has no values"
  }
  set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { numbers $row $file }]
  set width [expr {[llength $axes] == 2 ? [llength [lindex $axes 1 1]] : 1}]
  set height [expr {[llength $axes] >= 1 ? [llength [lindex $axes 0 1]] : 1}]
  if {[llength $axes] == 1} {
    set rows [list [lindex $rows 0]]
    set width $height
    set height 1
  }
  if {[llength $rows] != $height || [lsearch -not -exact [lmap row $rows { llength $row }] $width] >= 0} {
    error "liberty check: a $kind table in [file tail $file] does not fit its axes"
  }
  return [list $axes $rows]
}

# Linear between points and carried on past either end, as the timer does.
proc axis_step {points value} {
  if {[llength $points] == 1} {
    return [list 0 0 0.0]
  }
  set last [expr {[llength $points] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$value < [lindex $points [expr {$index + 1}]]} { break }
  }
  set low [lindex $points $index]
  set high [lindex $points [expr {$index + 1}]]
  return [list $index [expr {$index + 1}] [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table conditions} {
  lassign $table axes rows
  set steps {}
  foreach axis $axes {
    lassign $axis variable points
    if {![dict exists $conditions $variable]} {
      error "liberty check: no condition is set for a table over $variable"
    }
    lappend steps [axis_step $points [dict get $conditions $variable]]
  }
  if {[llength $axes] == 0} {
    return [lindex $rows 0 0]
  }
  if {[llength $axes] == 1} {
    lassign [lindex $steps 0] low high share
    set row [lindex $rows 0]
    return [expr {[lindex $row $low] + ([lindex $row $high] - [lindex $row $low]) * $share}]
  }
  lassign [lindex $steps 0] row_low row_high row_share
  lassign [lindex $steps 1] column_low column_high column_share
  set values {}
  foreach row [list $row_low $row_high] {
    set low [lindex $rows $row $column_low]
    set high [lindex $rows $row $column_high]
    lappend values [expr {$low + ($high - $low) * $column_share}]
  }
  lassign $values first second
  return [expr {$first + ($second - $first) * $row_share}]
}

set view [read_view $view_file $design_name]
set time_scale [dict get $view time_scale]
set cap_scale [dict get $view cap_scale]

# Arcs of the cell
# The scan finds the bits of every bus too, since it does not stop at a bus
# group.
set pin_groups [groups [dict get $view cell] pin $view_file]

# Each arc is {pin kind related side edge table}. A table is read at the
# conditions that the own timing below is measured at: no slew at any port
# and the constraints' load on each output beside the pin's own capacitance.
set arcs {}
set skipped_types {}
set pin_caps {}
foreach group $pin_groups {
  lassign $group pin body
  set direction [attribute $body direction]
  set capacitance [attribute $body capacitance]
  if {$capacitance ne ""} {
    dict set pin_caps $pin [expr {$capacitance * $cap_scale}]
  }
  foreach timing [groups $body timing $view_file] {
    set text [lindex $timing 1]
    set type [attribute $text timing_type]
    set related [attribute $text related_pin]
    switch -- $type {
      rising_edge {
        if {$direction ne "output"} {
          error "liberty check: $pin has a clock-to-output arc but is no output"
        }
        set side [expr {[attribute $text sdf_cond] ne "" ? "early" : "late"}]
        set count [llength $arcs]
        foreach {edge kind} {rise cell_rise fall cell_fall} {
          set table [read_table $view $text $kind]
          if {$table ne ""} {
            lappend arcs [list $pin output $related $side $edge $table]
          }
        }
        if {[llength $arcs] == $count} {
          error "liberty check: the $side clock-to-output arc of $pin has no table"
        }
      }
      setup_rising -
      hold_rising {
        set side [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set count [llength $arcs]
        foreach {edge kind} {rise rise_constraint fall fall_constraint} {
          set table [read_table $view $text $kind]
          if {$table ne ""} {
            lappend arcs [list $pin $side $related $side $edge $table]
          }
        }
        if {[llength $arcs] == $count} {
          error "liberty check: the $side arc of $pin from $related has no table"
        }
      }
      min_clock_tree_path -
      max_clock_tree_path {
        set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
        set count [llength $arcs]
        foreach {edge kind} {rise cell_rise fall cell_fall} {
          set table [read_table $view $text $kind]
          if {$table ne ""} {
            lappend arcs [list $pin insertion $pin $side $edge $table]
          }
        }
        if {[llength $arcs] == $count} {
          error "liberty check: the $type of $pin has no table"
        }
      }
      combinational {
        if {$direction ne "output"} {
          error "liberty check: $pin has a combinational arc but is no output"
        }
        set side [expr {[attribute $text sdf_cond] ne "" ? "early" : "late"}]
        set count [llength $arcs]
        foreach {edge kind} {rise cell_rise fall cell_fall} {
          set table [read_table $view $text $kind]
          if {$table ne ""} {
            lappend arcs [list $pin combinational $related $side $edge $table]
          }
        }
        if {[llength $arcs] == $count} {
          error "liberty check: the $side combinational arc of $pin from $related has no table"
        }
      }
      min_pulse_width -
      minimum_period {
        dict incr skipped_types $type
      }
      default {
        error "liberty check: $pin has an arc of type '$type', which this check does not compare"
      }
    }
  }
}
if {[llength $arcs] == 0} {
  error "liberty check: $view_file has no arcs to compare"
}

# CONDITIONS
# Loads as the constraints set them
set sdc_copy $::env(LIBERTY_OUT)/liberty_${corner}_constraints.sdc
write_sdc $sdc_copy
set loads {}
set channel [open $sdc_copy]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_load\s+(?:-pin_load\s+)?([-\d.eE]+)\s+\[get_ports \{([^\}]*)\}\]} $line -> value names]} {
    foreach name $names {
      dict set loads $name $value
    }
  }
}
close $channel

# The views leave clock uncertainty to the design that reads them.
set_clock_uncertainty 0 [all_clocks]

proc clock_of_port {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return $clock
      }
    }
  }
  error "liberty check: no clock is defined on $name"
}

proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# A port whose paths end on a set_max_delay bound is no registered port, and
# its arcs are listed apart.
proc bounded {port side} {
  set options [expr {$side eq "output" ? "-to" : "-from"}]
  set path_end [lindex [find_timing_paths $options $port -path_delay max] 0]
  return [expr {$path_end ne "" && [$path_end is_path_delay]}]
}

proc property_time {object property} {
  set value [get_property $object $property]
  if {![is_time $value]} {
    return ""
  }
  return $value
}

# BLOCKS
# A hardened block's registers lie behind the clock tree path tables of its
# own view, which the timer leaves out of their arrival. The tables are read
# from the block's view and added at the slew on the block's clock pin.
set block_masters {}
foreach file $::env(EXTRA_LIBS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach group [groups $text cell $file] {
    dict set block_masters [lindex $group 0] $file
  }
}
set block_tables {}

proc block_tree_delay {master pin side edge slew} {
  if {![dict exists $::block_tables $master $pin]} {
    set view [read_view [dict get $::block_masters $master] $master]
    set tables {}
    foreach group [groups [dict get $view cell] pin [dict get $view file]] {
      if {[lindex $group 0] ne $pin} { continue }
      foreach timing [groups [lindex $group 1] timing [dict get $view file]] {
        set text [lindex $timing 1]
        set type [attribute $text timing_type]
        if {$type ni {min_clock_tree_path max_clock_tree_path}} { continue }
        if {[attribute $text timing_sense] ni {"" positive_unate}} {
          error "liberty check: the $type of $master/$pin is not positive unate"
        }
        foreach {table_edge kind} {rise cell_rise fall cell_fall} {
          set table [read_table $view $text $kind]
          if {$table ne ""} {
            dict set tables [expr {$type eq "min_clock_tree_path" ? "early" : "late"}] $table_edge \
              [list $table [dict get $view time_scale]]
          }
        }
      }
    }
    dict set ::block_tables $master $pin $tables
  }
  set tables [dict get $::block_tables $master $pin]
  if {![dict exists $tables $side $edge]} {
    error "liberty check: the view of $master has no $side $edge clock tree path at $pin"
  }
  lassign [dict get $tables $side $edge] table scale
  return [expr {[table_value $table [dict create input_net_transition [expr {$slew / $scale}]]] * $scale}]
}

# OWN TIMING
# Setup and hold stand in the view with the mode's derates, as the layout's
# own timing gives them. Delays stand in it without derates, because the
# timer that reads the view derates them again, so clock-to-output and
# insertion are measured with the derates taken off.
set own {}
set bounded_pins {}
set bounded_arcs {}
set missing {}

# A port's own required time is the worst over every clock that captures
# from it. Where the view gives a port checks to several clocks (scan_en
# reaches the registers of both), each clock's required time is taken from
# the worst path to each of its endpoints instead.
set check_clocks {}
foreach arc $arcs {
  lassign $arc pin kind related
  if {$kind in {setup hold} && (![dict exists $check_clocks $pin] || $related ni [dict get $check_clocks $pin])} {
    dict lappend check_clocks $pin $related
  }
}
set clock_required_times {}

proc clock_required {port side edge clock} {
  set key [list [get_full_name $port] $side $edge]
  if {![dict exists $::clock_required_times $key]} {
    set times {}
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
        -group_path_count 100000000 -endpoint_path_count 1] {
      set capture [get_property $path_end endpoint_clock]
      set slack [get_property $path_end slack]
      if {$capture eq "" || ![is_time $slack]} { continue }
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set required [expr {$side eq "setup" ? $start + $slack : $start - $slack}]
      set name [get_name $capture]
      if {![dict exists $times $name]
          || ($side eq "setup" && $required < [dict get $times $name])
          || ($side eq "hold" && $required > [dict get $times $name])} {
        dict set times $name $required
      }
    }
    dict set ::clock_required_times $key $times
  }
  set times [dict get $::clock_required_times $key]
  if {![dict exists $times [get_name $clock]]} {
    return ""
  }
  return [dict get $times [get_name $clock]]
}

foreach arc $arcs {
  lassign $arc pin kind related side edge table
  if {$kind ni {setup hold}} { continue }
  set port [get_ports -quiet $pin]
  if {$port eq ""} {
    lappend missing "$pin: no such port in the layout"
    continue
  }
  if {[bounded $port input]} {
    dict set bounded_pins $pin 1
    continue
  }
  set clock [clock_of_port $related]
  if {[llength [dict get $check_clocks $pin]] > 1} {
    set periods [lsort -unique [lmap name [dict get $check_clocks $pin] { get_property [clock_of_port $name] period }]]
    if {[llength $periods] > 1} {
      error "liberty check: $pin has checks to clocks of different periods, which this check does not compare"
    }
    set required [clock_required $port $side $edge $clock]
  } elseif {$side eq "setup"} {
    set required [property_time $port required_max_$edge]
  } else {
    set required [property_time $port required_min_$edge]
  }
  if {$side eq "setup"} {
    set value [expr {$required eq "" ? "" : [get_property $clock period] - $required}]
  } else {
    set value $required
  }
  dict set own [lrange $arc 0 4] $value
}

unset_timing_derate

# An output that an input also reaches through logic alone takes its
# clock-to-output from the clock's own paths, because the port's arrival
# holds the other input's too.
set combinational_outputs {}
foreach arc $arcs {
  if {[lindex $arc 1] eq "combinational"} {
    dict set combinational_outputs [lindex $arc 0] 1
  }
}

foreach arc $arcs {
  lassign $arc pin kind related side edge table
  if {$kind eq "output"} {
    set port [get_ports -quiet $pin]
    if {$port eq ""} {
      lappend missing "$pin: no such port in the layout"
      continue
    }
    if {[dict exists $combinational_outputs $pin]} {
      set path_end [lindex [find_timing_paths -from [clock_of_port $related] -${edge}_to $port \
        -path_delay [expr {$side eq "late" ? "max" : "min"}]] 0]
      if {$path_end ne "" && [$path_end is_path_delay]} {
        dict set bounded_pins $pin 1
      } elseif {$path_end eq ""} {
        dict set own [lrange $arc 0 4] ""
      } else {
        dict set own [lrange $arc 0 4] [property_time [lindex [get_property $path_end points] end] arrival]
      }
      continue
    }
    if {[bounded $port output]} {
      dict set bounded_pins $pin 1
      continue
    }
    set property [expr {$side eq "late" ? "arrival_max_$edge" : "arrival_min_$edge"}]
    dict set own [lrange $arc 0 4] [property_time $port $property]
  } elseif {$kind eq "combinational"} {
    # An arc from an input that set_max_delay bounds (a reset, which the test
    # modes pass around its synchronizer) is listed apart, as that input's
    # own arcs are. Any other is the port-to-port delay at zero input slew.
    set from [get_ports -quiet $related]
    set port [get_ports -quiet $pin]
    if {$from eq "" || $port eq ""} {
      lappend missing "$related to $pin: no such ports in the layout"
      continue
    }
    if {[bounded $from input]} {
      dict set bounded_pins $related 1
      dict incr bounded_arcs $related
      continue
    }
    set path_end [lindex [find_timing_paths -from $from -${edge}_to $port -unconstrained \
      -path_delay [expr {$side eq "late" ? "max" : "min"}]] 0]
    if {$path_end eq ""} {
      dict set own [lrange $arc 0 4] ""
    } else {
      dict set own [lrange $arc 0 4] [property_time [lindex [get_property $path_end points] end] arrival]
    }
  } elseif {$kind eq "insertion"} {
    set clock [clock_of_port $pin]
    set clock_name [get_name $clock]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set extreme [expr {$side eq "late" ? "max" : "min"}]
    set values {}
    foreach register [all_registers -clock_pins -clock $clock_name] {
      # A block's other clock pins are listed under every clock it has.
      if {$clock_name ni [lmap item [get_property $register clocks] { get_name $item }]} { continue }
      set value [property_time $register arrival_${extreme}_$edge]
      if {$value eq ""} { continue }
      set master [get_property [get_cells -of_objects $register] ref_name]
      if {[dict exists $block_masters $master]} {
        set value [expr {$value + [block_tree_delay $master [get_property $register lib_pin_name] $side $edge \
          [get_property $register slew_${extreme}_$edge]]}]
      }
      lappend values [expr {$value - $edge_time}]
    }
    if {[llength $values] == 0} {
      dict set own [lrange $arc 0 4] ""
    } else {
      dict set own [lrange $arc 0 4] [tcl::mathfunc::$extreme {*}$values]
    }
  }
}

# COMPARISON
set rows {}
set over {}
set compared 0
set worst 0.0
foreach arc $arcs {
  lassign $arc pin kind related side edge table
  set key [lrange $arc 0 4]
  if {[dict exists $bounded_pins $pin]} { continue }
  if {![dict exists $own $key]} { continue }
  set own_value [dict get $own $key]
  if {$own_value eq ""} {
    lappend missing "$pin $kind $side $edge: the layout has no such path"
    continue
  }
  set conditions [dict create input_net_transition 0.0 related_pin_transition 0.0 constrained_pin_transition 0.0]
  if {$kind in {output combinational}} {
    if {![dict exists $loads $pin] || ![dict exists $pin_caps $pin]} {
      lappend missing "$pin: no load in the constraints or no capacitance in the view"
      continue
    }
    dict set conditions total_output_net_capacitance [expr {[dict get $pin_caps $pin] + [dict get $loads $pin]}]
  }
  set view_value [expr {[table_value $table $conditions] * $time_scale}]
  set difference [expr {$view_value - $own_value}]
  incr compared
  set row [format "%-26s %-9s %-8s %-5s %-4s %9.2f %9.2f %8.2f" $pin $kind $related $side $edge $view_value $own_value $difference]
  lappend rows $row
  if {abs($difference) > $tolerance} {
    lappend over $row
  }
  if {abs($difference) >= abs($worst)} {
    set worst $difference
  }
}

# Ports that the mode exists to time must carry both checks in the view. A
# view of another mode, which holds them by case analysis, has neither.
foreach name $required_ports {
  if {[get_ports -quiet $name] eq ""} {
    lappend missing "$name: no such port in the layout"
    continue
  }
  foreach side {setup hold} {
    set found 0
    foreach arc $arcs {
      if {[lindex $arc 0] eq $name && [lindex $arc 1] eq $side} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missing "$name: the view has no $side arc"
    }
  }
}

# Registered ports that the layout times and the view leaves out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $bounded_pins $name] || [dict exists $clock_ports $name]} { continue }
  set has_arc 0
  foreach arc $arcs {
    if {[lindex $arc 0] eq $name} {
      set has_arc 1
      break
    }
  }
  if {$has_arc} { continue }
  set side [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
  set path_end [lindex [find_timing_paths [expr {$side eq "output" ? "-to" : "-from"}] $port -path_delay max] 0]
  if {$path_end ne "" && ![$path_end is_path_delay] && [is_time [$path_end slack]]} {
    lappend missing "$name: timed in the layout, but the view has no arc"
  }
}

# REPORT
set report $::env(LIBERTY_OUT)/liberty_$corner.txt
set channel [open $report w]
puts $channel [format "%-26s %-9s %-8s %-5s %-4s %9s %9s %8s" pin arc clock side edge "view ps" "own ps" "diff"]
foreach row $rows {
  puts $channel $row
}
puts $channel ""
puts $channel "bounded by set_max_delay, not compared: [lsort -dictionary [dict keys $bounded_pins]]"
dict for {related count} $bounded_arcs {
  puts $channel "not compared: $count combinational arcs from $related, which set_max_delay bounds"
}
dict for {type count} $skipped_types {
  puts $channel "not compared: $count arcs of type $type"
}
foreach line $missing {
  puts $channel "miss: $line"
}
foreach line $over {
  puts $channel "over: $line"
}
close $channel

set summary [format "%d arcs within %.1f ps, worst %+.2f ps" $compared $tolerance $worst]
if {[llength $over] > 0 || [llength $missing] > 0} {
  foreach line [lrange $over 0 9] {
    puts "liberty check: over $line"
  }
  foreach line [lrange $missing 0 9] {
    puts "liberty check: miss $line"
  }
  error "liberty check: FAIL $corner, [llength $over] of $compared arcs over $tolerance ps, [llength $missing] misses, see $report"
}
puts "liberty check: PASS $corner, $summary, see $report"
