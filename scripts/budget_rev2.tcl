if {[llength $argv] ni {2 3 4}} {
  puts stderr "usage: tclsh scripts/budget_rev2.tcl FLAT_FOLDER OUTPUT_SDC \[func|shift \[SCAN_EN_FOLDER\]\]"
  exit 2
}
lassign $argv folder output mode scan_en_folder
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

proc read_session {file {target ""}} {
  if {$target eq ""} {
    set target flat-timing-$::mode
  }
  if {![file exists $file]} {
    fail "$file is missing, run make $target first"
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

# SCAN_EN MODE
# The shift budgets are read in the scan_en mode too, which alone times
# scan_en, since shift holds it at 1. Its flat run gives the scan_en group,
# and every other group takes the worse figure of the two runs. Both runs
# must time the same layouts.
set scan_en_groups {scan_en}
set runs [list $folder $slow $fast]
if {$mode eq "shift"} {
  if {$scan_en_folder eq ""} {
    fail "the shift budgets hold scan_en, which only the scan_en mode times: name its flat run (make scan-en-budget)"
  }
  set scan_en_slow [read_session $scan_en_folder/flat_slow.dat scan-en-budget]
  set scan_en_fast [read_session $scan_en_folder/flat_fast.dat scan-en-budget]
  set scan_en_inputs [dict get $scan_en_slow inputs]
  if {[dict get $scan_en_slow side] ne "max" || [dict get $scan_en_fast side] ne "min"
      || ![dict exists $scan_en_slow hold rows] || $scan_en_inputs ne [dict get $scan_en_fast inputs]} {
    fail "$scan_en_folder does not hold a slow and a fast session of one flat run"
  }
  if {[file mtime $scan_en_folder/flat_fast.dat] < [file mtime $scan_en_folder/flat_slow.dat]} {
    fail "$scan_en_folder/flat_fast.dat is older than flat_slow.dat, so the run did not finish"
  }
  if {![regexp {_scan_en\.sdc$} [dict get $scan_en_inputs tile_sdc]]} {
    fail "$scan_en_folder holds a run of [dict get $scan_en_inputs tile_sdc], not of the scan_en mode"
  }
  if {[llength [dict get $scan_en_slow revisions]] == 0} {
    fail "the flat run in $scan_en_folder read no budget revisions"
  }
  foreach name {column_netlist tile_netlist column_spef tile_spef} {
    if {[dict get $scan_en_inputs $name] ne [dict get $inputs $name]} {
      fail "the shift and scan_en runs time different layouts ($name [dict get $inputs $name] and [dict get $scan_en_inputs $name])"
    }
  }
  lappend runs $scan_en_folder $scan_en_slow $scan_en_fast
} elseif {$scan_en_folder ne ""} {
  fail "only the shift budgets take the scan_en mode's flat run"
}

# PORT GROUPS
# One budget for each interface and direction serves all eight placements.
# A row of the flat report joins the first group whose pattern matches its
# bus or its port. Brackets in a pattern are literal. The last column names
# the entry of the tile's sign-off configuration that bounds the group.
# Scan chains 1 to 15 share one group of each direction on clk, and chain 16
# has its own on ring_clk. A pattern may list several ports. The sign-off
# binds the first entry that matches a port, so scan_in* and scan_out* come
# after the entries of chains 0 and 16. scan_en has no entry, because the
# sign-off does not time the scan_en mode.
set chains_on_clk {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set groups [list \
  {ARRAY PORTS}  arr_*        arr_* \
  {GATHER PORTS} gather_*     gather_* \
  {FILL PORTS}   fill_*       fill_* \
  {RING PORTS}   ring_in_*    ring_in_* \
  {RING PORTS}   ring_out_*   ring_out_* \
  {SCAN PORTS}   {scan_in[0]}  {scan_*[0]} \
  {SCAN PORTS}   {scan_out[0]} {scan_*[0]} \
  {SCAN PORTS}   {scan_in[16]}  {scan_*[16]} \
  {SCAN PORTS}   {scan_out[16]} {scan_*[16]} \
  {SCAN PORTS}   [join [lmap chain $chains_on_clk { set port "scan_in\[$chain\]" }]] scan_in* \
  {SCAN PORTS}   [join [lmap chain $chains_on_clk { set port "scan_out\[$chain\]" }]] scan_out* \
  {SCAN ENABLE}  scan_en      {} \
]
set clock_variables {clk core_clock ring_clk ring_clock}

# A row of bits (bus[high:low]) gives its figure, the worst over its bits, to
# the group of each bit. Flat timing joins bits of equal budgets into one
# row, and in shift it joins the hold rows of chain 0 and chains 1 to 15.
proc groups_of {port} {
  regsub {\[[0-9:]+\]$} $port "" bus
  set names [list $port]
  if {[regexp {\[(\d+):(\d+)\]$} $port -> high low]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set found {}
  foreach name $names {
    set group ""
    foreach {title pattern entry} $::groups {
      foreach member $pattern {
        set literal [string map {\[ \\\[ \] \\\]} $member]
        if {[string match $literal $bus] || [string match $literal $name]} {
          set group $pattern
          break
        }
      }
      if {$group ne ""} { break }
    }
    if {$group eq ""} {
      fail "no port group takes $port"
    }
    if {$group ni $found} {
      lappend found $group
    }
  }
  return $found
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

# A port that the run holds by case analysis in every instance has no
# figure there, as scan_en has none in shift.
proc constant_everywhere {session port} {
  set instances [lsearch -all -inline -not -exact [dict keys [dict get $session latency]] column]
  if {[llength $instances] == 0} {
    return 0
  }
  foreach instance $instances {
    if {"$instance/$port" ni [dict get $session constant]} {
      return 0
    }
  }
  return 1
}

# WORST CONTEXT
# Setup takes the largest outside delay that any instance needs at SS. Hold
# takes, for each corner, the smallest one that any instance sees there,
# because the tile's sign-off judges each hold corner against its own budget.
# On the layouts of release 1.1 the column's capture registers lag the tile's
# further at SS than at FF (fill_rsp_data -68.2 ps at SS, -37.6 ps at FF).
set needs {}
foreach {run run_slow run_fast} $runs {
  set sessions [list $run_slow [dict merge $run_slow [dict get $run_slow hold]] $run_fast]
  foreach session $sessions need {max slow fast} {
    set side [dict get $session side]
    foreach row [dict get $session rows] {
      set port [dict get $row port]
      set used [dict get $row used]
      foreach group [groups_of $port] {
        set key [list $group [dict get $row direction]]
        if {$group in $scan_en_groups && $run ne $scan_en_folder} {
          continue
        }
        if {![string is double -strict $used]
            && ([unclocked_everywhere $session $port] || [constant_everywhere $session $port])} {
          continue
        }
        if {![string is double -strict $used]} {
          fail "$port has no flat figure for $side delay in $run, so its group has no budget"
        }
        if {[dict exists $needs $key clock] && [dict get $needs $key clock] ne [dict get $row clock]} {
          fail "the group of $port mixes the clocks [dict get $needs $key clock] and [dict get $row clock]"
        }
        dict set needs $key clock [dict get $row clock]
        if {![dict exists $needs $key $need]
            || ($side eq "max" && $used > [lindex [dict get $needs $key $need] 0])
            || ($side eq "min" && $used < [lindex [dict get $needs $key $need] 0])} {
          dict set needs $key $need [list $used [dict get $row context]]
        }
      }
    }
  }
}
if {$mode eq "shift"} {
  foreach group $scan_en_groups {
    if {![dict exists $needs [list $group input]]} {
      fail "the scan_en mode's flat run in $scan_en_folder has no figure for $group, so its group has no budget"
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
proc setup_budget {need margin} {
  return [expr {int(ceil(($need + $margin) / double($::step))) * $::step}]
}
proc hold_budget {need} {
  return [expr {int(floor(($need - $::hold_margin) / double($::step))) * $::step}]
}

# A derivation without a previous file takes its hold budget from FF, where
# the flow repairs hold, and gives SS a value of its own only where the SS
# figure breaks that budget.
set budgets {}
set checks {max {setup at SS} slow {hold at SS} fast {hold at FF}}
dict for {key sides} $needs {
  dict for {need check} $checks {
    if {![dict exists $sides $need]} {
      fail "the group [lindex $key 0] of [lindex $key 1]s has no flat figure for $check"
    }
  }
  set clock [dict get $sides clock]
  if {![dict exists $periods $clock]} {
    fail "no functional period is known for $clock"
  }
  set setup_margin [expr {[dict get $periods $clock] / 10.0}]
  dict set setup_margins $clock $setup_margin
  set fast_min [hold_budget [lindex [dict get $sides fast] 0]]
  set slow_min $fast_min
  if {[lindex [dict get $sides slow] 0] < $fast_min} {
    set slow_min [hold_budget [lindex [dict get $sides slow] 0]]
  }
  dict set budgets $key [dict create max [setup_budget [lindex [dict get $sides max] 0] $setup_margin] \
    slow $slow_min fast $fast_min]
}

# PREVIOUS DERIVATION
# The flat figures move from one build to the next, since the column's flow
# repairs its legs against the tile's view and not against these budgets:
# after a derivation that raised the input minima by 5 to 15 ps, the column
# padded its legs less and five groups fell 1 to 8 ps under them. A budget of
# the previous file therefore stays wherever its corner's flat figure keeps
# within it, and only a budget that the figure breaks is derived again, at
# that corner alone. BUDGET_FRESH=1 starts from the flat figures alone.
# BUDGET_ADD_ONLY=1 keeps every row of the previous file as it stands, its
# comment included, and derives only the groups that it has no row for, as
# for ports that a later change of the tile adds. A kept row that its
# corner's figure breaks is then reported, not moved, and the run fails.
set add_only [expr {[info exists env(BUDGET_ADD_ONLY)] && $env(BUDGET_ADD_ONLY) eq "1"}]
set moved {}
set kept {}
set broken {}

# A row of a budget file as {pattern direction values}, where values maps
# max, slow and fast to budgets, or "" for a line that is no such row.
proc budget_row {line} {
  set number {-?[0-9.]+}
  set ports {\[get_ports (?:-filter "direction == (?:input|output)" (\S+)|\{([^\}]+)\})\]}
  if {[regexp "^set_(input|output)_delay \\S+ -(max|min) ($number) $ports" $line -> direction side value star literal]} {
    set values [expr {$side eq "max" ? [list max $value] : [list slow $value fast $value]}]
  } elseif {[regexp "^set_(input|output)_delay \\S+ -min \\\[dict get \\{slow ($number) fast ($number)\\} \\\$budget_corner\\\] $ports" \
              $line -> direction slow_value fast_value star literal]} {
    set values [list slow $slow_value fast $fast_value]
  } else {
    return ""
  }
  return [list [expr {$star ne "" ? $star : $literal}] $direction $values]
}

# The file's own budgets, read before it is written, for the comparison
# below. A line that is no row is left to the derivation to refuse.
set before {}
set before_text ""
if {[file exists $output]} {
  set channel [open $output]
  set before_text [read $channel]
  close $channel
  foreach line [split $before_text "\n"] {
    set row [budget_row $line]
    if {$row ne ""} {
      lassign $row pattern direction values
      dict for {need value} $values {
        dict set before [list $pattern $direction] $need $value
      }
    }
  }
}

if {[file exists $output] && !([info exists env(BUDGET_FRESH)] && $env(BUDGET_FRESH) eq "1")} {
  set previous $before_text
  foreach line [split $previous "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    set row [budget_row $line]
    if {$row eq ""} {
      fail "$output: cannot read the line '$line'"
    }
    lassign $row pattern direction values
    set key [list $pattern $direction]
    if {![dict exists $budgets $key]} { continue }
    dict set kept $key 1
    dict for {need value} $values {
      set figure [lindex [dict get $needs $key $need] 0]
      set breaks [expr {($need eq "max" && $figure > $value) || ($need ne "max" && $figure < $value)}]
      if {$breaks && $add_only} {
        lappend broken "[lindex $key 0] ([lindex $key 1], [dict get {max {setup at SS} slow {hold at SS} fast {hold at FF}} $need]):\
          $figure at [lindex [dict get $needs $key $need] 1] against $value"
        dict set budgets $key $need $value
      } elseif {$breaks} {
        set derived [expr {$need eq "max"
          ? [setup_budget $figure [dict get $setup_margins [dict get $needs $key clock]]] : [hold_budget $figure]}]
        dict set budgets $key $need $derived
        dict set moved $key $need $value
      } else {
        dict set budgets $key $need $value
      }
    }
  }
}

# CONSTRAINTS
# A group whose hold budgets differ between the corners picks its -min by
# budget_corner, which the tile's mode constraints set.
set run [expr {[info exists env(BUDGET_RUN)] && $env(BUDGET_RUN) ne "" ? ", run $env(BUDGET_RUN)" : ""}]
set lines {}
lappend lines "# Generated by scripts/budget_rev2.tcl (make budget-rev2) from the flat timing of"
lappend lines "# [dict get $inputs column_netlist] and [dict get $inputs tile_netlist] in $mode$run."
set margins [join [lmap {clock margin} $setup_margins {format "%g ps on %s" $margin $clock}] ", "]
lappend lines "# Setup budgets are each group's worst flat need at SS plus a tenth of its clock's functional"
lappend lines "# period ($margins)."
lappend lines "# Hold budgets are set for SS and for FF, each from that corner's earliest flat arrival less"
lappend lines "# $hold_margin ps, and all are rounded outward to $step ps. A budget of the previous derivation stays unless"
lappend lines "# its corner's flat figure breaks it. Without one, SS takes the FF hold budget unless its own"
lappend lines "# figure breaks that. Regenerate rather than edit."
if {$mode eq "shift"} {
  lappend lines "# scan_en takes its figures from the flat timing of the scan_en mode, which alone times it,"
  lappend lines "# and every other group the worse of the two modes' figures, since both read these budgets."
}
if {$add_only} {
  if {![info exists previous]} {
    fail "BUDGET_ADD_ONLY=1 keeps the rows of $output, which was not read"
  }
  set lines [list [string trimright $previous "\n"]]
  set added 0
}
set section ""
set bounds {}
foreach {title pattern entry} $groups {
  foreach direction {input output} {
    set key [list $pattern $direction]
    if {![dict exists $budgets $key]} { continue }
    if {$add_only && ![dict exists $kept $key] && !$added} {
      set when [expr {[info exists env(BUDGET_RUN)] && $env(BUDGET_RUN) ne "" ? " in run $env(BUDGET_RUN)" : ""}]
      lappend lines "" "# Added$when by the rule above, for ports that the rows before did not cover"
      set added 1
    } elseif {!$add_only && $title ne $section} {
      lappend lines "" "# $title"
      set section $title
    }
    set clock [dict get $needs $key clock]
    if {![dict exists $clock_variables $clock]} {
      fail "no clock reference is known for $clock"
    }
    set query [expr {[string first * $pattern] >= 0
      ? "\[get_ports -filter \"direction == $direction\" $pattern\]" : "\[get_ports {$pattern}\]"}]
    set max [dict get $budgets $key max]
    set slow_min [dict get $budgets $key slow]
    set fast_min [dict get $budgets $key fast]
    set min [expr {$slow_min == $fast_min ? $slow_min : "\[dict get {slow $slow_min fast $fast_min} \$budget_corner\]"}]
    set notes {}
    foreach need {max slow fast} {
      lassign [dict get $needs $key $need] figure context
      set details [expr {$need eq "max" ? {} : [list [dict get {slow SS fast FF} $need]]}]
      if {[dict exists $moved $key $need]} {
        lappend details "moved from [dict get $moved $key $need]"
      }
      dict set notes $need [expr {[llength $details] ? "$figure at $context ([join $details {, }])" : "$figure at $context"}]
    }
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set reference "{*}\$[dict get $clock_variables $clock]"
    if {!$add_only || ![dict exists $kept $key]} {
      lappend lines "$command $reference -max $max $query ;# [dict get $notes max]"
      lappend lines "$command $reference -min $min $query ;# [dict get $notes slow], [dict get $notes fast]"
    }
    if {$entry ne ""} {
      dict set bounds $entry $direction [list [tcl::mathfunc::max $slow_min $fast_min] $max]
    }
  }
}
if {$add_only && !$added} {
  puts "budget revision 2: every group has a row already, $output is unchanged"
}
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "budget revision 2: wrote $output from $folder[expr {$scan_en_folder ne "" ? " and $scan_en_folder" : ""}]"

# COMPARISON
# Each budget that differs from the one that the file held before, and the
# scan_en group's whether it differs or not, with the reason.
set file_name [file tail $output]
foreach {title pattern entry} $groups {
  foreach direction {input output} {
    set key [list $pattern $direction]
    if {![dict exists $budgets $key]} { continue }
    foreach need {max slow fast} {
      set value [dict get $budgets $key $need]
      lassign [dict get $needs $key $need] figure context
      set label "$pattern ${direction}, [dict get $checks $need]"
      if {![dict exists $before $key $need]} {
        set reason "where $file_name had no row"
      } elseif {[dict get $before $key $need] == $value} {
        if {$pattern ni $scan_en_groups} { continue }
        set reason "as in $file_name"
      } elseif {[dict exists $moved $key $need]} {
        set reason "where $file_name had [dict get $before $key $need], which the flat figure breaks"
      } else {
        set reason "where $file_name had [dict get $before $key $need], derived afresh from the flat figure"
      }
      puts "budget revision 2: $label: $value $reason (flat $figure at $context)"
    }
  }
}
foreach row $broken {
  puts "budget revision 2: a kept row is broken: $row"
}

# SIGN-OFF BOUNDS
# The port entries of the tile's sign-off configuration that hold the
# constraints to this revision, printed for that file. The sign-off holds
# every corner's -min under the first bound, so that bound is the larger of
# a group's two minima.
dict for {entry directions} $bounds {
  foreach name $entry {
    puts ""
    puts "\[\[timing.port\]\]"
    puts "name = \"$name\""
    puts "modes = \[\"$mode\"\]"
    dict for {direction range} $directions {
      lassign $range min max
      puts [format "%s_ns = \[%s, %s\]" $direction [expr {$min / 1000.0}] [expr {$max / 1000.0}]]
    }
  }
}
if {[llength $broken]} {
  puts stderr "budget revision 2: [llength $broken] kept budgets broken by their flat figures"
  exit 1
}
