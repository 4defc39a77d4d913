if {[llength $argv] ni {2 3}} {
  puts stderr "usage: tclsh scripts/budget_rev2.tcl FLAT_FOLDER OUTPUT_SDC \[func|shift\]"
  exit 2
}
lassign $argv folder output mode
if {$mode eq ""} {
  set mode func
}
if {$mode ni {func shift}} {
  puts stderr "budget revision 2: the mode is $mode, not func or shift"
  exit 2
}

proc fail {message} {
  puts stderr "budget revision 2: $message"
  exit 1
}

proc read_session {file} {
  if {![file exists $file]} {
    fail "$file is missing, run make flat-timing-$::mode first"
  }
  set channel [open $file]
  set data [read $channel]
  close $channel
  if {[catch {dict size $data}] || ![dict exists $data rows] || ![dict exists $data inputs]} {
    fail "$file is not the figures of a flat timing session"
  }
  return $data
}

# FLAT FIGURES
# Both corners of one run of the mode, setup from the slow session and hold
# from both.
set slow [read_session $folder/flat_slow.dat]
set fast [read_session $folder/flat_fast.dat]
if {[dict get $slow side] ne "max" || [dict get $fast side] ne "min"} {
  fail "$folder does not hold a slow setup session and a fast hold session"
}
if {![dict exists $slow hold rows] || [dict get $slow hold side] ne "min"} {
  fail "$folder/flat_slow.dat has no hold figures at SS, run make flat-timing-$mode again"
}
if {[dict get $slow inputs] ne [dict get $fast inputs]} {
  fail "the slow and fast sessions in $folder come from different inputs"
}
if {[file mtime $folder/flat_fast.dat] < [file mtime $folder/flat_slow.dat]} {
  fail "$folder/flat_fast.dat is older than flat_slow.dat, so the run did not finish"
}
set inputs [dict get $slow inputs]
if {[regexp {_(func|shift)\.sdc$} [dict get $inputs tile_sdc] -> timed_mode] && $timed_mode ne $mode} {
  fail "$folder holds a $timed_mode run, not $mode"
}
if {[llength [dict get $slow revisions]] == 0} {
  fail "the flat run in $folder read no budget revisions, so it did not time the tile's $mode constraints"
}

# PORT GROUPS
# One budget for each interface and direction serves all eight placements.
# A row of the flat report joins the first group whose pattern matches its
# bus or its port. Brackets in a pattern are literal. The last column names
# the entry of the tile's sign-off configuration that bounds the group.
set groups {
  {ARRAY PORTS}  arr_*        arr_*
  {GATHER PORTS} gather_*     gather_*
  {FILL PORTS}   fill_*       fill_*
  {RING PORTS}   ring_in_*    ring_in_*
  {RING PORTS}   ring_out_*   ring_out_*
  {SCAN PORTS}   {scan_in[0]}  {scan_*[0]}
  {SCAN PORTS}   {scan_out[0]} {scan_*[0]}
  {SCAN PORTS}   {scan_in[1]}  {scan_*[1]}
  {SCAN PORTS}   {scan_out[1]} {scan_*[1]}
}
set clock_variables {clk core_clock ring_clk ring_clock}

proc group_of {port} {
  regsub {\[[0-9:]+\]$} $port "" bus
  foreach {title pattern entry} $::groups {
    set literal [string map {\[ \\\[ \] \\\]} $pattern]
    if {[string match $literal $bus] || [string match $literal $port]} {
      return $pattern
    }
  }
  fail "no port group takes $port"
}

# A port without a figure is left out only where flat timing found it reached
# from inputs without a clock alone, in every instance. In shift the hold of
# arr_tile_ready is such a case, because only rst_n reaches it.
proc unclocked_everywhere {session port} {
  set instances [lsearch -all -inline -not -exact [dict keys [dict get $session latency]] column]
  if {[llength $instances] == 0} {
    return 0
  }
  foreach instance $instances {
    if {[lsearch -glob [dict get $session unclocked] "$instance/$port from *"] < 0} {
      return 0
    }
  }
  return 1
}

# WORST CONTEXT
# Setup takes the largest outside delay that any instance needs, hold the
# smallest one that any instance sees at either corner. One hold budget
# serves the tile's sign-off at SS and at FF, and on the layouts of release
# 1.0 every output whose hold figure is negative sees its smallest one at SS
# (fill_rsp_data -51.3 ps at SS, -22.9 ps at FF).
set needs {}
foreach session [list $slow [dict merge $slow [dict get $slow hold]] $fast] corner {SS SS FF} {
  set side [dict get $session side]
  foreach row [dict get $session rows] {
    set port [dict get $row port]
    set key [list [group_of $port] [dict get $row direction]]
    set used [dict get $row used]
    if {![string is double -strict $used] && [unclocked_everywhere $session $port]} {
      continue
    }
    if {![string is double -strict $used]} {
      fail "$port has no flat figure for $side delay, so its group has no budget"
    }
    if {[dict exists $needs $key clock] && [dict get $needs $key clock] ne [dict get $row clock]} {
      fail "the group of $port mixes the clocks [dict get $needs $key clock] and [dict get $row clock]"
    }
    dict set needs $key clock [dict get $row clock]
    if {![dict exists $needs $key $side]
        || ($side eq "max" && $used > [lindex [dict get $needs $key $side] 0])
        || ($side eq "min" && $used < [lindex [dict get $needs $key $side] 0])} {
      dict set needs $key $side [list $used [dict get $row context] $corner]
    }
  }
}

# BUDGETS
# Setup margin: a tenth of the functional period of the port's clock, read
# from the tile's functional constraints. The column's flow times its legs
# against the tile's view, not against these budgets, so a leg that has slack
# there can lengthen from one build to the next: between the columns of runs
# 016 and 018 the long legs moved by up to 173 ps on ring_clk and 120 ps on
# clk. The tile's own port slack at SS (at least 198 ps on clk and 3.4 ns on
# ring_clk in run 018) pays for the margin. Hold margin: 5 ps, the layout
# flows' own hold margin. The tile pays for each picosecond of it in hold
# buffers at its outputs: on the layouts of run 018, a margin of 15 ps took
# 675 buffers at the tree's stage and 5 ps took 327. Both are rounded outward
# to 5 ps.
set functional_sdc [file join [file dirname [info script]] .. constraints tile_func.sdc]
if {[catch {open $functional_sdc} channel]} {
  fail "cannot read $functional_sdc for the clock periods"
}
set text [read $channel]
close $channel
set periods {}
foreach {clock variable} {clk core_period ring_clk ring_period} {
  if {![regexp -line "^set $variable (\[0-9.\]+)\$" $text -> period]} {
    fail "$functional_sdc sets no $variable"
  }
  dict set periods $clock $period
}
set hold_margin 5
set step 5
set setup_margins {}
set budgets {}
dict for {key sides} $needs {
  foreach side {max min} {
    if {![dict exists $sides $side]} {
      fail "the group [lindex $key 0] of [lindex $key 1]s has no flat figure for $side delay"
    }
  }
  set clock [dict get $sides clock]
  if {![dict exists $periods $clock]} {
    fail "no functional period is known for $clock"
  }
  set setup_margin [expr {[dict get $periods $clock] / 10.0}]
  dict set setup_margins $clock $setup_margin
  set setup_need [lindex [dict get $sides max] 0]
  set hold_need [lindex [dict get $sides min] 0]
  set max [expr {int(ceil(($setup_need + $setup_margin) / double($step))) * $step}]
  set min [expr {int(floor(($hold_need - $hold_margin) / double($step))) * $step}]
  dict set budgets $key [list $max $min]
}

# PREVIOUS DERIVATION
# The flat figures move from one build to the next, since the column's flow
# repairs its legs against the tile's view and not against these budgets:
# after a derivation that raised the input minima by 5 to 15 ps, the column
# padded its legs less and five groups fell 1 to 8 ps under them. A new
# derivation therefore only widens: each budget keeps the previous file's
# -max where that is larger and its -min where that is smaller. BUDGET_FRESH=1
# starts from the flat figures alone.
set kept {}
if {[file exists $output] && !([info exists env(BUDGET_FRESH)] && $env(BUDGET_FRESH) eq "1")} {
  set channel [open $output]
  set previous [read $channel]
  close $channel
  foreach line [split $previous "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    if {![regexp {^set_(input|output)_delay \S+ -(max|min) (-?[0-9.]+) \[get_ports (?:-filter "direction == (?:input|output)" (\S+)|\{([^\}]+)\})\]} \
          $line -> direction side value star literal]} {
      fail "$output: cannot read the line '$line'"
    }
    set pattern [expr {$star ne "" ? $star : $literal}]
    set key [list $pattern $direction]
    if {![dict exists $budgets $key]} { continue }
    lassign [dict get $budgets $key] max min
    if {$side eq "max" && $value > $max} {
      dict set budgets $key [list $value $min]
      dict set kept $key max 1
    } elseif {$side eq "min" && $value < $min} {
      dict set budgets $key [list $max $value]
      dict set kept $key min 1
    }
  }
}

# CONSTRAINTS
set run [expr {[info exists env(BUDGET_RUN)] && $env(BUDGET_RUN) ne "" ? ", run $env(BUDGET_RUN)" : ""}]
set lines {}
lappend lines "# Generated by scripts/budget_rev2.tcl (make budget-rev2) from the flat timing of"
lappend lines "# [dict get $inputs column_netlist] and [dict get $inputs tile_netlist] in $mode$run."
set margins [join [lmap {clock margin} $setup_margins {format "%g ps on %s" $margin $clock}] ", "]
lappend lines "# Setup budgets are each group's worst flat need plus a tenth of its clock's functional"
lappend lines "# period ($margins), hold budgets its earliest flat arrival at SS or FF less"
lappend lines "# $hold_margin ps, rounded outward to $step ps, and no budget narrower than in the previous"
lappend lines "# derivation. Regenerate rather than edit."
set section ""
set bounds {}
foreach {title pattern entry} $groups {
  foreach direction {input output} {
    set key [list $pattern $direction]
    if {![dict exists $budgets $key]} { continue }
    if {$title ne $section} {
      lappend lines "" "# $title"
      set section $title
    }
    set clock [dict get $needs $key clock]
    if {![dict exists $clock_variables $clock]} {
      fail "no clock reference is known for $clock"
    }
    set query [expr {[string first * $pattern] >= 0
      ? "\[get_ports -filter \"direction == $direction\" $pattern\]" : "\[get_ports {$pattern}\]"}]
    lassign [dict get $budgets $key] max min
    lassign [dict get $needs $key max] setup_need setup_at
    lassign [dict get $needs $key min] hold_need hold_at hold_corner
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set reference "{*}\$[dict get $clock_variables $clock]"
    set setup_note [expr {[dict exists $kept $key max] ? ", previous budget kept" : ""}]
    set hold_note [expr {[dict exists $kept $key min] ? ", previous budget kept" : ""}]
    lappend lines "$command $reference -max $max $query ;# $setup_need at $setup_at$setup_note"
    lappend lines "$command $reference -min $min $query ;# $hold_need at $hold_at ($hold_corner)$hold_note"
    dict set bounds $entry $direction [list $min $max]
  }
}
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "budget revision 2: wrote $output from $folder"

# SIGN-OFF BOUNDS
# The port entries of the tile's sign-off configuration that hold the
# constraints to this revision, printed for that file.
dict for {entry directions} $bounds {
  puts ""
  puts "\[\[timing.port\]\]"
  puts "name = \"$entry\""
  puts "modes = \[\"$mode\"\]"
  dict for {direction range} $directions {
    lassign $range min max
    puts [format "%s_ns = \[%s, %s\]" $direction [expr {$min / 1000.0}] [expr {$max / 1000.0}]]
  }
}
