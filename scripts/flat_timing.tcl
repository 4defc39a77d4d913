# INPUTS
# Every input is required. Estimated wires would hide what flat timing is
# for, so a missing parasitics file stops the run.
foreach name {FLAT_COLUMN_NETLIST FLAT_TILE_NETLIST FLAT_COLUMN_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_TILE_SDC
              FLAT_CORNER FLAT_LIBS FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach file [concat $::env(FLAT_COLUMN_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_COLUMN_SPEF) \
                $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC) $::env(FLAT_TILE_SDC) $::env(FLAT_LIBS)] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
  error "flat timing: FLAT_CORNER is $corner, not slow or fast"
}
# The slow session times setup and hold, the fast one hold alone. The first
# side of each is the one that the corner is named for.
set session_sides [dict get {slow {max min} fast min} $corner]
set out $::env(FLAT_OUT)
set tile_count 8
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
  lappend tiles u_tile$index
}

# The timer gives an untimed pin an empty value or INF.
proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  return [format %.1f $value]
}

# TILE CONSTRAINTS
# The tile's mode SDC runs in an interpreter of its own, in which every
# command is recorded and every object query becomes a token. Port delays
# give the budgets. Exceptions on the tile's own cells and pins are applied
# again below, once for each instance. Clocks, drivers, loads and
# exceptions at the tile's ports belong to the column in flat timing. The
# tile's slew limits are left out, because the clock check holds its trees
# to them on the tile itself and they move no slack. A command that is not
# listed here stops the run, because it would be left out unseen. The
# session's corner is set as budget_corner, so that a budget with a value for
# each hold corner gives this corner's, and one that has none stops the run.
set recorded_commands {
  create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load set_case_analysis
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set port_queries {get_ports all_inputs all_outputs}
set replayed_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_case_analysis set_timing_derate}

proc record_command {args} {
  lappend ::tile_commands $args
  return ""
}

proc read_tile_constraints {sdc revision} {
  set ::tile_commands {}
  set reader [interp create]
  $reader eval [list set budget_corner $::corner]
  if {$revision ne ""} {
    $reader eval [list set budget_revision $revision]
    $reader eval {trace add variable budget_revision read {apply {{args} {set ::revision_read 1}}}}
  }
  foreach command $::recorded_commands {
    interp alias $reader $command {} record_command $command
  }
  foreach command $::query_commands {
    $reader eval [list proc $command {args} "return \[list @query $command {*}\$args\]"]
  }
  $reader eval {
    proc unknown {args} {
      error "flat timing: the tile constraints use [lindex $args 0], which flat timing does not read"
    }
    set ::sourced_files {}
    rename source source_file
    proc source {path} {
      lappend ::sourced_files $path
      uplevel 1 [list source_file $path]
    }
  }
  set failed [catch {$reader eval [list source $sdc]} message]
  set revision_read [$reader eval {info exists ::revision_read}]
  set ::tile_sdc_files($revision) [$reader eval {set ::sourced_files}]
  interp delete $reader
  if {$failed && ![string match "flat timing:*" $message]} {
    error "flat timing: cannot read $sdc at the $::corner corner: $message"
  } elseif {$failed} {
    error $message
  }
  if {$revision ne "" && !$revision_read} {
    error "flat timing: $sdc never reads budget_revision, so it has no revision $revision"
  }
  return $::tile_commands
}

proc is_query {word} {
  return [expr {[string is list $word] && [lindex $word 0] eq "@query"}]
}

# Clock, sides, value and port query of a port delay command. Any other
# option is refused, because the budget table holds one value a side.
proc port_delay {command} {
  set words [lrange $command 1 end]
  set clock ""
  set sides {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { incr index }
      -max { lappend sides max }
      -min { lappend sides min }
      default {
        if {[string match -* $word] && ![is_time $word]} {
          error "flat timing: [lindex $command 0] $word in the tile constraints is not read"
        }
        lappend rest $word
      }
    }
  }
  if {[llength $rest] != 2 || ![is_time [lindex $rest 0]] || ![is_query [lindex $rest 1]]} {
    error "flat timing: cannot read the tile constraint '$command'"
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  return [list $clock $sides [lindex $rest 0] [lindex $rest 1]]
}

# Port names that a get_ports token matches, from the tile's port bits and
# their directions.
proc query_ports {query directions} {
  set words [lrange $query 2 end]
  set command [lindex $query 1]
  switch $command {
    all_inputs { return [dict keys [dict filter $directions value input]] }
    all_outputs { return [dict keys [dict filter $directions value output]] }
    get_ports {}
    default { error "flat timing: a port delay in the tile constraints names $command" }
  }
  set wanted ""
  set patterns {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-filter"} {
      set filter [lindex $words [incr index]]
      if {![regexp {^direction == (input|output)$} $filter -> wanted]} {
        error "flat timing: the filter '$filter' in the tile constraints is not read"
      }
    } elseif {$word eq "-quiet"} {
    } else {
      lappend patterns {*}$word
    }
  }
  set matched {}
  dict for {bit direction} $directions {
    if {$wanted ne "" && $direction ne $wanted} { continue }
    regsub {\[\d+\]$} $bit "" bus
    foreach pattern $patterns {
      set literal [string map {\[ \\\[ \] \\\]} $pattern]
      if {[string match $literal $bit] || [string match $pattern $bus]} {
        lappend matched $bit
        break
      }
    }
  }
  return $matched
}

# LIBRARIES
# One corner a session, because with both corners loaded a generated clock's
# latency can mix them.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# DESIGN
# The tiles are read from their netlist, never from their timing view.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_COLUMN_NETLIST)
link_design column
if {[llength [get_lib_cells -quiet */tile]] > 0} {
  error "flat timing: a timing view of the tile is loaded"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "flat timing: $tile is not an instance of the tile's netlist"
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
  error "flat timing: connected cells without a timing model: $unmodelled"
}

# PARASITICS
read_spef $::env(FLAT_COLUMN_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# A driver without parasitics passes only where its net has no load, as on
# an adder's unused carry output.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated -1
set partial -1
set listing ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set listing full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set listing partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing ne ""} {
    set driver [get_pins -quiet $name]
    set others 1
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
      set others 0
    }
    if {$driver eq ""} {
      error "flat timing: cannot find the driver $name of the annotation report"
    }
    set net [get_property $driver net]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - $others}]
    if {$listing eq "partial" || $loads > 0} {
      lappend missing $name
    }
  } elseif {[string trim $line] ne ""} {
    error "flat timing: cannot read the annotation report line '$line'"
  }
}
if {$unannotated < 0 || $partial < 0} {
  error "flat timing: the annotation report has no count of unannotated drivers"
}
if {[llength $missing] > 0} {
  error "flat timing: [llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
}

# CONSTRAINTS
# The column's port budgets count from the mean clock arrival at its own
# registers, so the clock tree counts as built. Its sign-off times the tiles
# as macros, which add no register to that mean. While its constraints are
# read, the register query leaves the tiles' registers out for that reason.
set ::clock_tree_built 1
rename all_registers flat_all_registers
proc all_registers {args} {
  lmap object [flat_all_registers {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] in $::tiles} { continue }
    set object
  }
}

# A query of the column's constraints that matches nothing stops the run,
# except where the clock arrival helper asks.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND $command] {
    set objects [flat_COMMAND {*}$args]
    set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : ""}]
    if {[llength $objects] == 0 && "-quiet" ni $args && ![string match *arrival* $caller]} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $objects
  }]
}
read_sdc $::env(FLAT_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ""
  rename flat_$command $command
}
if {[llength $empty_queries] > 0} {
  error "flat timing: constraints of $::env(FLAT_SDC) match nothing: [join $empty_queries {; }]"
}

# The reference pin of each clock, as the column's constraints chose it.
set references {}
foreach clock [all_clocks] {
  set pin ""
  if {[info commands at_mean_arrival] ne ""} {
    set pin [lindex [at_mean_arrival $clock] 3]
  }
  set name [expr {$pin eq "" ? "none" : [get_full_name $pin]}]
  set time [expr {$pin eq "" ? 0 : [get_property $pin arrival_max_rise]}]
  dict set references [get_property $clock name] [list $name $time]
}
rename all_registers ""
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]

# BUDGET REVISIONS
# The tile's constraints pick their budget revision by the variable
# budget_revision. Every revision in FLAT_REVISIONS is read and reported,
# and the last one is in force, so its budgets are judged and its
# exceptions applied. Without FLAT_REVISIONS the constraints are read once
# as they stand and their budgets are reported, not judged.
set revisions [expr {[info exists ::env(FLAT_REVISIONS)] ? [string trim $::env(FLAT_REVISIONS)] : ""}]
foreach revision $revisions {
  if {![string is integer -strict $revision] || [llength [lsearch -all -exact $revisions $revision]] > 1} {
    error "flat timing: FLAT_REVISIONS is '$revisions', not a list of distinct revision numbers"
  }
}
set labels [expr {[llength $revisions] ? $revisions : {""}}]
set in_force [lindex $labels end]
set revision_commands {}
foreach revision $labels {
  dict set revision_commands $revision [read_tile_constraints $::env(FLAT_TILE_SDC) $revision]
}
set tile_commands [dict get $revision_commands $in_force]

set replayed 0
foreach tile $tiles {
  current_instance $tile
  foreach command $tile_commands {
    if {[lindex $command 0] ni $replayed_commands} { continue }
    set queries {}
    foreach word $command {
      if {[is_query $word]} {
        lappend queries [lindex $word 1]
      }
    }
    set at_ports [llength [lmap query $queries { if {$query in $port_queries} { set query } else continue }]]
    if {[llength $queries] == 0 || $at_ports > 0} { continue }
    set words {}
    foreach word $command {
      if {![is_query $word]} {
        lappend words $word
        continue
      }
      set objects [[lindex $word 1] {*}[lrange $word 2 end]]
      if {[llength $objects] == 0} {
        current_instance
        error "flat timing: '[lrange $word 1 end]' of the tile constraints matches nothing in $tile"
      }
      lappend words $objects
    }
    {*}$words
    incr replayed
  }
  current_instance
}

# TILE PORTS
set directions {}
foreach pin [get_pins u_tile0/*] {
  dict set directions [get_property $pin name] [get_property $pin direction]
}

# The budget of each port bit and side, the last port delay that names it.
proc port_budgets {commands directions} {
  set budgets {}
  foreach command $commands {
    if {[lindex $command 0] ni {set_input_delay set_output_delay}} { continue }
    lassign [port_delay $command] clock sides value query
    set wanted [expr {[lindex $command 0] eq "set_input_delay" ? "input" : "output"}]
    foreach bit [query_ports $query $directions] {
      if {[dict get $directions $bit] ne $wanted} { continue }
      foreach budget_side $sides {
        dict set budgets $bit $budget_side [list $clock $value]
      }
    }
  }
  return $budgets
}

set uncertainty {setup 0 hold 0}
set tile_periods {}
foreach command $tile_commands {
  switch [lindex $command 0] {
    create_clock {
      set name_at [lsearch $command -name]
      set period_at [lsearch $command -period]
      if {$name_at < 0 || $period_at < 0} {
        error "flat timing: the tile clock '$command' has no -name or -period"
      }
      dict set tile_periods [lindex $command $name_at+1] [lindex $command $period_at+1]
    }
    set_clock_uncertainty {
      set value [lsearch -inline -not -glob [lrange $command 1 end] -*]
      if {![is_time $value]} {
        error "flat timing: cannot read the tile constraint '$command'"
      }
      set keys [lmap key {setup hold} { if {"-$key" in $command} { set key } else continue }]
      foreach key [expr {[llength $keys] ? $keys : {setup hold}}] {
        dict set uncertainty $key $value
      }
    }
  }
}

# Every revision must time a port on the clock that the one in force uses.
set revision_budgets {}
foreach revision $labels {
  dict set revision_budgets $revision [port_budgets [dict get $revision_commands $revision] $directions]
}
set budgets [dict get $revision_budgets $in_force]
dict for {revision other} $revision_budgets {
  dict for {bit sides} $other {
    dict for {budget_side entry} $sides {
      if {[dict exists $budgets $bit $budget_side]
          && [lindex $entry 0] ne [lindex [dict get $budgets $bit $budget_side] 0]} {
        error "flat timing: revision $revision times $bit on [lindex $entry 0], revision $in_force on\
          [lindex [dict get $budgets $bit $budget_side] 0]"
      }
    }
  }
}
if {[dict size $budgets] == 0} {
  error "flat timing: $::env(FLAT_TILE_SDC) gives no port budget"
}

# COVERAGE
# Every tile port needs a budget of each side in some revision, but for the
# clocks, the ports that case analysis holds and those that a maximum delay
# bounds from them (the resets and the strap). A port that only another
# revision covers is timed on that revision's clock, and its row fails for
# want of a budget in the revision in force.
set exempt {}
foreach command $tile_commands {
  set name [lindex $command 0]
  if {$name eq "set_max_delay"} {
    set at [lsearch -exact $command -from]
    if {$at < 0} { continue }
    set query [lindex $command $at+1]
  } elseif {$name in {create_clock set_case_analysis}} {
    set query [lindex $command end]
  } else {
    continue
  }
  if {[is_query $query] && [lindex $query 1] in $port_queries} {
    foreach bit [query_ports $query $directions] {
      dict set exempt $bit 1
    }
  }
}
set uncovered {}
set timed_budgets $budgets
dict for {bit direction} $directions {
  if {[dict exists $exempt $bit]} { continue }
  foreach side {max min} {
    if {[dict exists $budgets $bit $side]} { continue }
    set clock ""
    dict for {revision other} $revision_budgets {
      if {[dict exists $other $bit $side]} {
        set clock [lindex [dict get $other $bit $side] 0]
      }
    }
    if {$clock eq ""} {
      lappend uncovered "$bit ([dict get {max setup min hold} $side])"
    } else {
      dict set timed_budgets $bit $side [list $clock -]
    }
  }
}
if {[llength $uncovered] > 0} {
  error "flat timing: no budget revision covers [llength $uncovered] tile port sides, first\
    [join [lrange $uncovered 0 3] {, }]"
}
proc group_name {bits} {
  if {[llength $bits] == 1} {
    return [lindex $bits 0]
  }
  set indices [lmap bit $bits { if {[regexp {\[(\d+)\]$} $bit -> index]} { set index } else continue }]
  regsub {\[\d+\]$} [lindex $bits 0] "" bus
  return "$bus\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
}

# ADDED ROWS
# A revision that gained rows after its derivation marks them with a comment
# line that starts "# Added in run", and the report names their ports.
set added_rows {}
foreach path $::tile_sdc_files($in_force) {
  set channel [open $path]
  set marked ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^# Added in run (\S+)} $line -> run]} {
      set marked $run
    } elseif {[string trim $line] eq ""} {
      set marked ""
    } elseif {$marked ne "" && [regexp {\[get_ports \{([^\}]+)\}\]} $line -> ports]} {
      dict set added_rows [group_name $ports] $marked
    }
  }
  close $channel
}

dict for {name period} $tile_periods {
  set clock [get_clocks -quiet $name]
  if {$clock eq "" || abs([get_property $clock period] - $period) > 0.01} {
    error "flat timing: the tile's clock $name of $period ps has no match in $::env(FLAT_SDC)"
  }
}

# CLOCK REFERENCE
# The tile's sign-off counts its budgets from one register of each clock,
# the one whose arrival midway between early and late lies nearest the mean
# over the tile's registers, with macros and clock gates left out. Its timer
# then takes that register's late arrival for every -max delay and its early
# arrival for every -min delay, outputs included. Each instance here gets
# its own register by the same rule, ties going to the first name.
set latency {}
foreach clock [dict keys $tile_periods] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]
        || [get_property [get_property $cell liberty_cell] is_memory]} { continue }
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    if {$tile ni $tiles} {
      set tile column
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![is_time $late] || ![is_time $early]} { continue }
    dict lappend arrivals $tile [list $name $late $early]
  }
  foreach tile [concat $tiles column] {
    if {![dict exists $arrivals $tile]} {
      error "flat timing: no register of $tile is clocked by $clock"
    }
    set registers [lsort -index 0 [dict get $arrivals $tile]]
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {
      expr {([lindex $register 1] + [lindex $register 2]) / 2}
    }]] / [llength $registers]}]
    set nearest {}
    foreach register $registers {
      lassign $register name late early
      set offset [expr {abs(($late + $early) / 2 - $mean)}]
      if {[llength $nearest] == 0 || $offset < [lindex $nearest 0]} {
        set nearest [list $offset $name $late $early]
      }
    }
    lassign $nearest offset name late early
    dict set latency $tile $clock [list $late $early $name $mean [llength $registers]]
  }
}

# CHECKS
# Each side that the session times gets its figures, budget rows and worst
# path. Bus bits that share a budget in every revision form one row, which
# names the worst bit and its instance.

set results {}
foreach side $session_sides {

  # FLAT FIGURES
  # Inputs are read at the tile's loads and outputs at its driver, so the
  # column's whole wire counts against the budget. A pin held constant by
  # the mode's case analysis has nothing to time.
  set figures {}
  set untimed {}
  set open_pins {}
  set constant_pins {}
  set unclocked_pins {}
  foreach tile $tiles {
    dict for {bit direction} $directions {
      if {![dict exists $timed_budgets $bit $side]} { continue }
      lassign [dict get $timed_budgets $bit $side] clock budget
      set pin [get_pins $tile/$bit]
      set inner [get_nets -quiet $tile/$bit]
      if {$inner eq ""} {
        error "flat timing: $tile/$bit has no net inside the tile"
      }
      set leaves [lmap leaf [get_pins -quiet -of_objects $inner] {
        if {[get_property $leaf direction] eq $direction} { set leaf } else continue }]
      set outside [lmap other [get_pins -quiet -of_objects [get_property $pin net]] {
        if {[get_full_name $other] ne "$tile/$bit"} { set other } else continue }]
      set outside [concat $outside [get_ports -quiet -of_objects [get_property $pin net]]]
      if {[llength $leaves] == 0 || [llength $outside] == 0} {
        lappend open_pins $tile/$bit
        continue
      }
      if {[sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
        lappend constant_pins $tile/$bit
        continue
      }
      set slack ""
      set time ""
      set later [expr {($direction eq "input") == ($side eq "max")}]
      foreach leaf $leaves {
        set leaf_slack [get_property $leaf slack_$side]
        set leaf_time [get_property $leaf [expr {$direction eq "input" ? "arrival" : "required"}]_$side]
        if {![is_time $leaf_slack] || ![is_time $leaf_time]} { continue }
        if {$slack eq "" || $leaf_slack < $slack} {
          set slack $leaf_slack
        }
        if {$time eq "" || ($later && $leaf_time > $time) || (!$later && $leaf_time < $time)} {
          set time $leaf_time
          set timed_leaf [get_full_name $leaf]
        }
      }

      # An untimed pin passes only where every path through it on the other
      # side starts at an input without a clock, such as a reset whose hold
      # check is false.
      if {$slack eq ""} {
        set other [expr {$side eq "max" ? "min" : "max"}]
        set starts {}
        foreach path [find_timing_paths -through [lindex $leaves 0] -path_delay $other -group_path_count 100 \
            -endpoint_path_count 10] {
          set start [get_property $path startpoint]
          if {[get_property $path startpoint_clock] ne "" || ![get_property $start is_port]} {
            set starts {}
            break
          }
          dict set starts [get_full_name $start] 1
        }
        if {[dict size $starts] > 0} {
          lappend unclocked_pins "$tile/$bit from [join [dict keys $starts] {, }]"
        } else {
          lappend untimed $tile/$bit
        }
        continue
      }

      # Outside delay on the budget's own terms.
      lassign [dict get $latency $tile $clock] late early
      set period [get_property [get_clocks $clock] period]
      switch $direction,$side {
        input,max { set used [expr {$time - $late}] }
        input,min { set used [expr {$time - $early}] }
        output,max { set used [expr {$period + $late - [dict get $uncertainty setup] - $time}] }
        output,min { set used [expr {$early + [dict get $uncertainty hold] - $time}] }
      }
      dict set figures $tile $bit [list $slack $time $used $timed_leaf]
    }
  }

  # BUDGET ROWS
  # The worst path of each row's context is looked up, because a path from
  # an input without a clock (a reset under set_max_delay) is measured here
  # as if it were clocked, and the report says so.
  set groups {}
  dict for {bit direction} $directions {
    if {![dict exists $timed_budgets $bit $side]} { continue }
    regsub {\[\d+\]$} $bit "" bus
    set values [lmap revision $labels {
      expr {[dict exists $revision_budgets $revision $bit $side]
        ? [lindex [dict get $revision_budgets $revision $bit $side] 1] : "-"}
    }]
    dict lappend groups [list $bus $direction [lindex [dict get $timed_budgets $bit $side] 0] $values] $bit
  }

  set rows {}
  dict for {key bits} $groups {
    lassign $key bus direction clock values
    set row [dict create port [group_name $bits] direction $direction clock $clock budgets $values used - margins [lmap value $values { set value - }] within - context - time - slack - \
      slack_at - note ""]
    set worst_slack ""
    set worst_used ""
    foreach tile $tiles {
      foreach bit $bits {
        if {![dict exists $figures $tile $bit]} { continue }
        lassign [dict get $figures $tile $bit] slack time used leaf
        if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
          set worst_slack [list $slack $tile/$bit]
        }
        if {$worst_used eq "" || ($side eq "max" && $used > [lindex $worst_used 0])
            || ($side eq "min" && $used < [lindex $worst_used 0])} {
          set worst_used [list $used $time $tile/$bit $leaf]
        }
      }
    }
    if {$worst_slack eq ""} {
      lappend rows $row
      continue
    }
    lassign $worst_used used time context leaf
    set margins [lmap value $values {
      expr {[is_time $value] ? [ps [expr {$side eq "max" ? $value - $used : $used - $value}]] : "-"}
    }]
    set note ""
    set path [lindex [find_timing_paths -through [get_pins $leaf] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$path ne "" && [get_property $path startpoint_clock] eq ""} {
      set note "the worst path starts at [get_full_name [get_property $path startpoint]], which has no clock"
    }
    dict set row used [ps $used]
    dict set row margins $margins
    dict set row within [expr {[is_time [lindex $margins end]] && [lindex $margins end] >= 0 ? "yes" : "no"}]
    dict set row context $context
    dict set row time [ps $time]
    dict set row slack [ps [lindex $worst_slack 0]]
    dict set row slack_at [lindex $worst_slack 1]
    dict set row note $note
    lappend rows $row
  }
  set rows [lmap entry [lsort -dictionary -index 0 [lmap row $rows { list [dict get $row port] $row }]] {
    lindex $entry 1
  }]

  # WORST PATH
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set endpoint none
  set startpoint none
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path ne ""} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths $out/flat_paths_$corner[expr {$side eq [lindex $session_sides 0] ? "" : "_$check"}].rpt
  report_checks -path_delay $side -group_path_count 20 -format end -digits 1 > $paths
  report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $paths
  puts [format "flat timing: %s corner, worst %s slack %.1f ps, %d tile pins untimed" $corner $check $worst \
    [llength $untimed]]
  puts "flat timing: $corner corner, worst $check path to $endpoint from $startpoint"

  dict set results $side [dict create side $side worst $worst endpoint $endpoint startpoint $startpoint rows $rows \
    untimed $untimed open $open_pins constant $constant_pins unclocked $unclocked_pins]
}

# SESSION FIGURES
# The side that names the corner stands at the top level, where the budget
# generator reads it, and the slow session's hold is added under hold.
set inputs [dict create column_netlist $::env(FLAT_COLUMN_NETLIST) tile_netlist $::env(FLAT_TILE_NETLIST) \
  column_spef $::env(FLAT_COLUMN_SPEF) tile_spef $::env(FLAT_TILE_SPEF) sdc $::env(FLAT_SDC) tile_sdc $::env(FLAT_TILE_SDC)]
set data [dict merge [dict create corner $corner libraries $::env(FLAT_LIBS) latency $latency references $references \
  replayed $replayed revisions $revisions inputs $inputs] [dict get $results [lindex $session_sides 0]]]
if {$corner eq "slow"} {
  dict set data hold [dict get $results min]
}
set channel [open $out/flat_$corner.dat w]
puts $channel $data
close $channel

# The fast session goes on to the report.
if {$corner eq "fast"} {

  # CORNERS
  # The fast session reads the slow one's figures. The two must come from
  # different libraries, and every clock must arrive earlier at the fast
  # corner, or one corner's delays have leaked into the other.
  set slow_file $out/flat_slow.dat
  if {![file exists $slow_file]} {
    error "flat timing: $slow_file is missing, the slow corner runs first"
  }
  set channel [open $slow_file]
  set slow [read $channel]
  close $channel
  set fast $data
  if {[lsort [dict get $slow libraries]] eq [lsort [dict get $fast libraries]]} {
    error "flat timing: both corners read the same libraries"
  }
  if {[dict get $slow inputs] ne [dict get $fast inputs] || [dict get $slow revisions] ne [dict get $fast revisions]} {
    error "flat timing: $slow_file comes from other inputs or budget revisions than this session"
  }
  dict for {tile clocks} [dict get $fast latency] {
    dict for {clock times} $clocks {
      set slow_late [lindex [dict get $slow latency $tile $clock] 0]
      set fast_late [lindex $times 0]
      if {$slow_late < 1.0} {
        error "flat timing: $clock reaches $tile at [ps $slow_late] ps at the slow corner, too early to tell the corners apart"
      }
      if {$fast_late >= 0.95 * $slow_late} {
        error "flat timing: $clock reaches $tile at [ps $fast_late] ps at the fast corner and [ps $slow_late] ps at the slow one"
      }
    }
  }

  # BUDGET REPORT
  set judged [expr {[llength $revisions] > 0}]
  set budget_titles [lmap revision $labels { expr {$judged ? "rev $revision" : "budget"} }]
  set margin_titles [lmap revision $labels { expr {$judged ? "margin $revision" : "margin"} }]
  set format "%-24s %-6s %-8s[string repeat { %7s} [llength $labels]] %7s[string repeat { %8s} [llength $labels]] %-6s %-34s %9s %8s %s"
  set report [open $out/flat_budget.rpt w]
  if {$judged} {
    if {[llength $revisions] > 1} {
      set listed "revisions [join [lrange $revisions 0 end-1] {, }] and $in_force, revision $in_force in force"
    } else {
      set listed "revision $in_force"
    }
    puts $report "Tile port budgets against flat timing, budget $listed"
  } else {
    puts $report "Tile port budgets against flat timing, one budget set"
  }
  puts $report "column constraints $::env(FLAT_SDC), tile constraints $::env(FLAT_TILE_SDC)"
  puts $report "written by scripts/flat_timing.tcl (make flat-timing) from $::env(FLAT_COLUMN_NETLIST), $::env(FLAT_TILE_NETLIST) and their SPEF files"
  puts $report ""
  puts $report "Delays are in ps. The flat delay is the outside delay that the worst of the eight instances leaves"
  puts $report "at the tile pin. It counts from the register that the tile's sign-off counts a budget from, the one"
  puts $report "whose clock arrival is nearest the mean over the tile's registers, taking its late arrival for"
  puts $report "setup and its early arrival for hold. A negative margin is out of budget."
  if {$judged} {
    puts $report "Every row must be within the budget of revision $in_force, and the result says whether it is."
  } else {
    puts $report "The budgets are reported and not judged."
  }
  puts $report "Each corner's rows show the budgets that the tile constraints give at that corner (budget_corner"
  puts $report "slow for setup and hold at SS, fast for hold at FF)."
  puts $report "The time is the latest (setup) or earliest (hold) arrival at the tile's loads for inputs, and"
  puts $report "the required time at the tile's driver for outputs."
  dict for {ports run} $added_rows {
    puts $report "Revision $in_force gained the rows of $ports in run $run, for ports that its rows before did not cover."
  }
  set slow_hold [dict get $slow hold]
  set checks [list $slow "setup at SS" $slow_hold "hold at SS" $fast "hold at FF"]
  set over {}
  set unbudgeted {}
  set over_counts [dict create {*}[concat {*}[lmap revision $labels { list $revision 0 }]]]
  foreach {session check} $checks title {"Setup at the slow corner" "Hold at the slow corner" "Hold at the fast corner"} {
    set notes {}
    puts $report ""
    puts $report $title
    puts $report [format $format "tile port" dir clock {*}$budget_titles flat {*}$margin_titles \
      [expr {$judged ? "result" : "within"}] "flat delay at" time slack "worst slack at"]
    foreach row [dict get $session rows] {
      set result [dict get $row within]
      if {$judged && $result ne "-"} {
        set result [expr {$result eq "yes" ? "pass" : "FAIL"}]
      }
      puts $report [format $format [dict get $row port] [dict get $row direction] [dict get $row clock] \
        {*}[dict get $row budgets] [dict get $row used] {*}[dict get $row margins] $result \
        [dict get $row context] [dict get $row time] [dict get $row slack] [dict get $row slack_at]]
      if {[dict get $row note] ne ""} {
        lappend notes "[dict get $row port]: [dict get $row note]"
      }
      foreach revision $labels margin [dict get $row margins] {
        if {[is_time $margin] && $margin < 0} {
          dict incr over_counts $revision
          if {$revision eq $in_force} {
            lappend over [list $margin [dict get $row port] $check]
          }
        }
      }
      if {$judged && [lindex [dict get $row budgets] end] eq "-" && [dict get $row used] ne "-"} {
        lappend unbudgeted "[dict get $row port] ($check)"
      }
    }
    foreach note $notes {
      puts $report "  $note"
    }
  }

  puts $report ""
  puts $report [expr {$judged ? "Furthest over budget in revision $in_force" : "Furthest over budget"}]
  foreach entry [lrange [lsort -real -index 0 $over] 0 9] {
    puts $report [format "%-24s %-11s %7s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
  if {[llength $over] == 0} {
    puts $report "none"
  }

  puts $report ""
  puts $report "Clock reference, the register of each instance and clock that budgets count from"
  puts $report [format "%-10s %-8s %9s %10s %10s %10s %10s %10s %s" instance clock registers "slow mean" "slow late" \
    "slow early" "fast late" "fast early" register]
  foreach tile [concat $tiles column] {
    foreach clock [dict keys $tile_periods] {
      lassign [dict get $slow latency $tile $clock] slow_late slow_early slow_register slow_mean count
      lassign [dict get $fast latency $tile $clock] fast_late fast_early fast_register
      set register [lindex [split $slow_register /] end-1]
      if {$fast_register ne $slow_register} {
        append register " (fast: [lindex [split $fast_register /] end-1])"
      }
      puts $report [format "%-10s %-8s %9d %10s %10s %10s %10s %10s %s" $tile $clock $count [ps $slow_mean] \
        [ps $slow_late] [ps $slow_early] [ps $fast_late] [ps $fast_early] $register]
    }
  }
  dict for {clock reference} [dict get $slow references] {
    lassign $reference pin time
    puts $report "column ports on $clock count from $pin, late at [ps $time] ps at the slow corner"
  }

  set all_untimed [concat {*}[lmap {session check} $checks { dict get $session untimed }]]
  puts $report ""
  puts $report "tile exceptions applied: [dict get $fast replayed] over $tile_count instances"
  foreach {session check} $checks {
    puts $report "$check: tile pins open on the column side or unused inside: [llength [dict get $session open]]"
    puts $report "$check: tile pins held constant by case analysis: [llength [dict get $session constant]]"
    puts $report "$check: tile pins untimed, reached only from inputs without a clock: [llength [dict get $session unclocked]]"
    foreach name [dict get $session unclocked] {
      puts $report "  $name"
    }
  }
  puts $report "tile pins untimed where the tile constrains them: [llength $all_untimed]"
  foreach name $all_untimed {
    puts $report "  $name"
  }

  puts $report ""
  puts $report "Worst path of each check across the hierarchy"
  puts $report [format "%-11s %9s %-60s %s" check slack endpoint startpoint]
  foreach {session check} $checks {
    puts $report [format "%-11s %9s %-60s %s" $check [ps [dict get $session worst]] [dict get $session endpoint] \
      [dict get $session startpoint]]
  }
  close $report

  # VERDICT
  set setup [dict get $slow worst]
  set hold [dict get $fast worst]
  set total [tcl::mathop::+ {*}[lmap {session check} $checks { llength [dict get $session rows] }]]
  set counts [format "%d of %d port budgets exceeded" [dict get $over_counts $in_force] $total]
  if {$judged} {
    append counts " in revision $in_force"
    foreach revision [lrange $labels 0 end-1] {
      append counts ", [dict get $over_counts $revision] in revision $revision"
    }
  }
  puts [format "flat timing: setup %.1f ps (SS), hold %.1f ps (FF), hold %.1f ps (SS), %s, report %s" $setup $hold \
    [dict get $slow_hold worst] $counts $out/flat_budget.rpt]
  set failures {}
  if {$judged && [dict get $over_counts $in_force] > 0} {
    lappend failures "[dict get $over_counts $in_force] port budgets of revision $in_force exceeded"
  }
  if {[llength $unbudgeted] > 0} {
    lappend failures "[llength $unbudgeted] rows without a budget in revision $in_force ([join [lrange $unbudgeted 0 3] {, }])"
  }
  set negative {}
  foreach {session check} $checks {
    if {[dict get $session worst] < 0} {
      lappend negative "$check [ps [dict get $session worst]] ps to [dict get $session endpoint]"
    }
  }
  if {[llength $negative] > 0} {
    lappend failures "negative slack across the hierarchy ([join $negative {, }])"
  }
  if {[llength $all_untimed] > 0} {
    lappend failures "[llength $all_untimed] tile pins untimed where the tile constrains them"
  }
  foreach failure $failures {
    puts "flat timing: FAIL, $failure"
  }
  if {[llength $failures] > 0} {
    error "flat timing: FAIL, [join $failures {, }]"
  }
  puts "flat timing: PASS"
}
