# INPUTS
foreach name {AREA_TOP AREA_STAGE AREA_DB AREA_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "area: $name is not set"
  }
}
set stage $::env(AREA_STAGE)
set out $::env(AREA_OUT)
set previous_list {}
if {$stage ne "synth"} {
  if {![info exists ::env(AREA_PREVIOUS)] || [string trim $::env(AREA_PREVIOUS)] eq ""} {
    error "area: AREA_PREVIOUS is not set for stage $stage"
  }
  set previous_list $::env(AREA_PREVIOUS)
}
foreach file [concat $::env(AREA_DB) $previous_list] {
  if {![file exists $file]} {
    error "area: $file is missing"
  }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $out

# CELL CLASSES
set classes {
  registers  {^(DFF|SDF|ASYNC_DFF)}
  gates      {^ICG}
  latches    {^(DHL|DLL)}
  complex    {^(AO|OA|A2O1A1|O2A1O1)}
  arithmetic {^(FA|HA|MAJ|XOR|XNOR)}
  buffers    {^(INV|BUF|CKINV|HB)}
  logic      {^(AND|OR|NAND|NOR)\d}
  ties       {^TIE}
}
set class_titles {
  registers  registers
  gates      {clock gates}
  latches    latches
  complex    {AO/OA, mux}
  arithmetic {FA/XOR/MAJ}
  buffers    {inv/buf}
  logic      {other logic}
  ties       ties
  macros     macros
  total      total
}

proc class_of {master} {
  if {[$master isBlock]} { return macros }
  foreach {class pattern} $::classes {
    if {[regexp $pattern [$master getName]]} { return $class }
  }
  return ""
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc master_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# FIGURES
proc add {row column area} {
  if {$row ni $::rows} { lappend ::rows $row }
  dict incr ::figures [list $row $column count]
  dict set ::figures [list $row $column area] [expr {[figure $row $column area] + $area}]
}

proc figure {row column what} {
  if {![dict exists $::figures [list $row $column $what]]} { return 0 }
  return [dict get $::figures [list $row $column $what]]
}

proc write_list {file cells} {
  set channel [open $file w]
  dict for {name cell} $cells {
    puts $channel [list $name {*}$cell]
  }
  close $channel
}

proc read_list {file} {
  set cells [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      dict set cells [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  if {[dict size $cells] == 0} {
    error "area: $file lists no cells"
  }
  return $cells
}

proc write_report {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

set figures [dict create]
set rows {}
set report {}

if {$stage eq "synth"} {
  # NETLIST
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(AREA_DB)
  link_design $::env(AREA_TOP)
  set block [ord::get_db_block]

  # UNITS
  # A unit ends at the first instance (u_*), so that a generate block stays
  # with the instance in it. A part runs from there to the next instance.
  proc unit_of {name} {
    set path {}
    foreach level [split $name .] {
      lappend path $level
      if {[string match u_* $level]} { return [join $path .] }
    }
    return ""
  }

  proc part_of {name unit} {
    set path {}
    foreach level [lrange [split [string range $name [string length $unit] end] .] 1 end-1] {
      lappend path [regsub -all {\[\d+\]} $level {[*]}]
      if {[string match u_* $level]} { return [join $path .] }
    }
    return ""
  }

  proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set from [expr {$direction eq "loads" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$from} { continue }
      foreach other [$net getITerms] {
        if {$direction eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]} {
          lappend found [$other getInst]
        }
      }
    }
    return $found
  }

  # ATTRIBUTION
  # Synthesis names registers, clock gates and wrapper cells, but not the
  # logic between them. Each unnamed cell is given to the unit of the nearest
  # named cell, in steps from a driver to its loads either way. Loads are
  # taken first in each round, so a tie goes to the driving unit. The banks'
  # wrappers hold no logic, so the SRAMs take none.
  set owner [dict create]
  set level {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set unit [unit_of $name]
    if {$unit ne "" && ![[$inst getMaster] isBlock]} {
      dict set owner $name [list $unit [part_of $name $unit]]
      lappend level $inst
    }
  }
  set named_count [llength $level]
  while {[llength $level] > 0} {
    set next {}
    foreach direction {loads drivers} {
      foreach inst $level {
        set label [dict get $owner [plain [$inst getName]]]
        foreach other [neighbours $inst $direction] {
          set other_name [plain [$other getName]]
          if {![dict exists $owner $other_name] && ![[$other getMaster] isBlock]} {
            dict set owner $other_name $label
            lappend next $other
          }
        }
      }
    }
    set level $next
  }

  # TABLES
  set cells [dict create]
  set buses [dict create]
  set unclassified {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set area [master_um2 $master]
    set class [class_of $master]
    if {$class eq ""} {
      lappend unclassified "$name ([$master getName])"
      continue
    }
    if {$class eq "macros"} {
      set label [list [unit_of $name] ""]
    } elseif {[dict exists $owner $name]} {
      set label [dict get $owner $name]
    } else {
      set label [list "(top level)" ""]
    }
    lassign $label unit part
    dict set cells $name [list [$master getName] [format %.5f $area] $unit synth]
    if {$part eq ""} {
      set part "(own logic)"
    }
    foreach row [list [list $unit ""] [list $unit $part] total] {
      add $row $class $area
      add $row total $area
    }
    if {$class eq "registers"} {
      set bus [regsub {\$.*$} [string range $name [string length $unit] end] {}]
      set bus [regsub -all {\[\d+\]} [regsub {\[\d+\]$} [string trimleft $bus .] {}] {[*]}]
      dict incr buses [list $unit $bus]
    }
  }
  if {[llength $unclassified] > 0} {
    error "area: [llength $unclassified] cells of no class, first [lindex $unclassified 0]"
  }
  write_list $out/synth.list $cells

  proc table_row {title row} {
    set line [format "%-36s" $title]
    foreach column [dict keys $::class_titles] {
      set count [figure $row $column count]
      append line [format " %13s" [expr {$count ? [format "%d %.1f" $count [figure $row $column area]] : "-"}]]
    }
    return $line
  }

  set units [lsort -unique [lmap key [dict keys $figures] {lindex $key 0 0}]]
  set units [lsearch -all -inline -not -exact $units total]
  set units [lsort -decreasing -real -index 1 [lmap unit $units {
    list $unit [expr {[figure [list $unit ""] total area] - [figure [list $unit ""] macros area]}]}]]
  set units [lmap entry $units {lindex $entry 0}]

  lappend report "SYNTHESIZED CELLS BY UNIT AND CLASS"
  lappend report ""
  lappend report "Netlist $::env(AREA_DB), areas from the LEF sizes. Each entry is a count and its um2."
  lappend report [format "%d cells are named for their unit. The other %d are given to the unit of the nearest named cell." \
    $named_count [expr {[dict size $cells] - $named_count - [figure total macros count]}]]
  lappend report ""
  set header [format "%-36s" unit]
  foreach title [dict values $class_titles] {
    append header [format " %13s" $title]
  }
  lappend report $header
  foreach unit $units {
    lappend report [table_row $unit [list $unit ""]]
    set parts {}
    foreach key [dict keys $figures] {
      lassign [lindex $key 0] key_unit part
      if {$key_unit eq $unit && $part ne ""} { lappend parts $part }
    }
    set parts [lsort -unique $parts]
    if {[llength $parts] > 1} {
      foreach part $parts {
        lappend report [table_row "  $part" [list $unit $part]]
      }
    }
  }
  lappend report [table_row total total]
  lappend report ""

  # REGISTERS
  lappend report "REGISTERS BY UNIT"
  lappend report ""
  lappend report [format "%-36s %9s %9s  %s" unit registers um2 "widest buses (bits)"]
  foreach unit $units {
    set count [figure [list $unit ""] registers count]
    if {$count == 0} { continue }
    set widths {}
    dict for {key bits} $buses {
      if {[lindex $key 0] eq $unit} { lappend widths [list [lindex $key 1] $bits] }
    }
    set widest [lrange [lsort -integer -decreasing -index 1 $widths] 0 3]
    lappend report [format "%-36s %9d %9.1f  %s" $unit $count [figure [list $unit ""] registers area] \
      [join [lmap entry $widest {join $entry " "}] ", "]]
  }
  lappend report [format "%-36s %9d %9.1f" total [figure total registers count] [figure total registers area]]
  write_report $out/synth.rpt $report
  puts "area: [dict size $cells] synthesized cells, tables in $out/synth.rpt"
} else {
  # DATABASE
  if {[file extension $::env(AREA_DB)] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $::env(AREA_DB)
  } else {
    read_db $::env(AREA_DB)
  }
  set block [ord::get_db_block]
  set before [read_list $previous_list]

  # CORE
  # Counted as the targets check counts it: the box of the rows and the
  # macros, and every cell but fill and decaps.
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  if {[llength $boxes] == 0} {
    error "area: $::env(AREA_DB) has no rows, so the core cannot be found"
  }
  set core_x [::tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set core_y [::tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set core_w [expr {double([::tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - $core_x) / $dbu}]
  set core_h [expr {double([::tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - $core_y) / $dbu}]
  set core_area [expr {$core_w * $core_h}]
  set not_counted {^(FILLER|DECAP)}

  proc points {area} {
    return [expr {100.0 * $area / $::core_area}]
  }

  proc counted_area {cells} {
    set area 0.0
    dict for {name cell} $cells {
      if {![regexp $::not_counted [lindex $cell 0]]} {
        set area [expr {$area + [lindex $cell 1]}]
      }
    }
    return $area
  }

  # CAUSES
  # The first rule that fits an added cell's name, master and stage gives its
  # cause. At placement, repair_design inside a timing-driven placement and
  # the setup repair after it name their buffers alike, and such buffers are
  # counted as repair_design's. Hold repair may take the library's hold
  # buffers (HB), which count as buffers.
  set added_rules {
    {taps and row ends}             {}                            {^TAPCELL_}          {}
    {fill, not counted}             {}                            {^(FILLER|DECAP)}    {}
    {tie cells}                     {}                            {^TIE}               {}
    {port buffers}                  {^(input|output)\d+$}         {^(BUF|HB)}          {}
    {scan port buffers}             {^scan_(in|out)_buffer_\d+$}  {^(BUF|HB)}          {}
    {scan enable buffers}           {^scan_en_(root|group_\d+)$}  {^BUF}               {}
    {SRAM clock buffers}            {^clkbuf_bank_\d+$}           {^BUF}               {}
    {clock tree buffers}            {^clkbuf_}                    {^(BUF|INV|CKINV)}   {}
    {repair_design buffers}         {^(rebuffer|load_slew)\d+$}   {^(BUF|INV)}         {4_place}
    {setup repair buffers}          {^rebuffer\d+$}               {^(BUF|INV)}         {5_cts 7_route}
    {hold buffers}                  {^hold\d+$}                   {^(BUF|HB)}          {}
    {logic rebuilt by setup repair} {^remap\d+$}                  {}                   {}
  }
  set removed_rules {
    {buffers and inverters removed} {^(BUF|HB|INV)}
    {tie cells}                     {^TIE}
    {logic rebuilt by setup repair} {^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)}
  }
  set buffer_causes {{repair_design buffers} {setup repair buffers} {hold buffers}}

  proc added_cause {name master} {
    foreach {cause name_pattern master_pattern stages} $::added_rules {
      if {$name_pattern ne "" && ![regexp $name_pattern $name]} { continue }
      if {$master_pattern ne "" && ![regexp $master_pattern $master]} { continue }
      if {$stages ne "" && $::stage ni $stages} { continue }
      return $cause
    }
    return ""
  }

  proc removed_cause {master} {
    foreach {cause pattern} $::removed_rules {
      if {[regexp $pattern $master]} { return $cause }
    }
    return ""
  }

  # A resized cell must keep its function, but for the scan swap.
  proc resized_cause {old new origin} {
    set family {x\d+(p\d+)?[A-Za-z]*_ASAP7_75t_[A-Z]+$}
    set old_kind [regsub {^HB\d+xp\d+_.*$} [regsub $family $old {}] BUF]
    set new_kind [regsub {^HB\d+xp\d+_.*$} [regsub $family $new {}] BUF]
    if {[string match DFF* $old_kind] && [string match SDF* $new_kind]} {
      return "scan flop swap"
    }
    if {$old_kind ne $new_kind} {
      return ""
    }
    if {$origin ne "synth"} {
      return "$origin, resized"
    }
    if {[string match ICG* $new_kind]} {
      return "clock gates, resized"
    }
    return "synthesized cells, resized"
  }

  # COMPARISON
  set after [dict create]
  set unclassified {}
  set inserted [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set area [master_um2 [$inst getMaster]]
    if {![dict exists $before $name]} {
      set cause [added_cause $name $master]
      set unit -
      set origin $cause
      if {$cause eq ""} {
        lappend unclassified "added $name ($master)"
      } else {
        add $cause added $area
        if {$cause in $buffer_causes} { dict set inserted $name [list $cause $inst] }
      }
    } else {
      lassign [dict get $before $name] old_master old_area unit origin
      if {$old_master ne $master} {
        set cause [resized_cause $old_master $master $origin]
        if {$cause eq ""} {
          lappend unclassified "$name changed from $old_master to $master"
        } else {
          add $cause resized [expr {$area - $old_area}]
        }
      }
    }
    dict set after $name [list $master [format %.5f $area] $unit $origin]
  }
  dict for {name cell} $before {
    if {[dict exists $after $name]} { continue }
    lassign $cell master area
    set cause [removed_cause $master]
    if {$cause eq ""} {
      lappend unclassified "removed $name ($master)"
      continue
    }
    add $cause removed [expr {-$area}]
  }
  if {[llength $unclassified] > 0} {
    foreach line [lrange $unclassified 0 19] {
      puts "area: cannot classify $line"
    }
    error "area: $stage has [llength $unclassified] changes of no known cause, first: [lindex $unclassified 0]"
  }
  write_list $out/$stage.list $after

  # NETS BEHIND THE BUFFERS
  # Each buffer that the stage inserted is traced back, through every buffer
  # and inverter that layout added, to the net that it serves, which is named
  # by its driver. The unit that a buffer serves is the one of the registers
  # and macros that it reaches first.
  proc unit_in_list {name} {
    if {[dict exists $::before $name]} { return [lindex [dict get $::before $name] 2] }
    return -
  }

  proc layout_buffer {inst} {
    set name [plain [$inst getName]]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    return [expr {![dict exists $::before $name] || [lindex [dict get $::before $name] 3] ne "synth"}]
  }

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }

  proc served_net {inst} {
    while 1 {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
      }
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      if {$driver eq "" || ![layout_buffer [$driver getInst]]} {
        return $net
      }
      set inst [$driver getInst]
    }
  }

  proc tree_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![layout_buffer $inst]} {
        incr count
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [tree_loads [$output getNet]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
  }

  proc endpoint_units {inst} {
    set units {}
    set seen [dict create]
    set level [list $inst]
    for {set depth 0} {$depth < 8 && [llength $level] > 0} {incr depth} {
      set next {}
      foreach driver $level {
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          foreach bterm [[$output getNet] getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend units "port [regsub {\[\d+\]$} [$bterm getName] {}]" }
          }
          foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set load [$iterm getInst]
            set name [plain [$load getName]]
            if {[dict exists $seen $name]} { continue }
            dict set seen $name 1
            set master [$load getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [$master getName]]} {
              lappend units [unit_in_list $name]
            } else {
              lappend next $load
            }
          }
        }
      }
      set level $next
    }
    return $units
  }

  proc most_common {items} {
    if {[llength $items] == 0} { return - }
    set counts [dict create]
    foreach item $items {
      dict incr counts $item
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  }

  proc net_title {net} {
    if {$net eq "NULL"} {
      return [list "(no input net)" -]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]" port] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "net [plain [$net getName]], no driver" -]
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    return [list "$name/[[$driver getMTerm] getName] ([[$inst getMaster] getName])" [unit_in_list $name]]
  }

  set served [dict create]
  set served_units [dict create]
  dict for {name entry} $inserted {
    lassign $entry cause inst
    set net [served_net $inst]
    set key [list $cause $net]
    set units [endpoint_units $inst]
    set area [master_um2 [$inst getMaster]]
    if {![dict exists $served $key]} {
      dict set served $key [list {*}[net_title $net] [expr {$net eq "NULL" ? 0 : [tree_loads $net]}] {} 0 0.0]
    }
    lassign [dict get $served $key] title unit loads endpoints buffers net_area
    dict set served $key [list $title $unit $loads [concat $endpoints $units] [incr buffers] [expr {$net_area + $area}]]
    set most [most_common $units]
    if {![dict exists $served_units [list $cause $most]]} { dict set served_units [list $cause $most] {0 0.0} }
    lassign [dict get $served_units [list $cause $most]] unit_buffers unit_area
    dict set served_units [list $cause $most] [list [incr unit_buffers] [expr {$unit_area + $area}]]
  }

  # STAGE REPORT
  set before_area [counted_area $before]
  set after_area [counted_area $after]
  set base [file rootname [file tail $previous_list]]
  lappend report "STAGE $stage"
  lappend report ""
  lappend report "Database $::env(AREA_DB), compared with $base."
  lappend report [format "Core %.3f x %.3f um, %.1f um2, so one point is %.2f um2. Cells, taps and macros without fill and decaps." \
    $core_w $core_h $core_area [expr {$core_area / 100}]]
  lappend report [format "Utilization %.2f%% after %s (%.1f um2), %.2f%% after %s (%.1f um2)." \
    [points $before_area] $base $before_area [points $after_area] $stage $after_area]
  lappend report ""
  lappend report [format "%-40s %14s %14s %14s %9s %7s" cause added removed resized "net um2" points]
  set stage_causes {}
  set total_net 0.0
  foreach cause $rows {
    set line [format "%-40s" $cause]
    foreach column {added removed resized} {
      set count [figure $cause $column count]
      append line [format " %14s" [expr {$count ? [format "%d %+.1f" $count [figure $cause $column area]] : "-"}]]
    }
    set net [expr {[figure $cause added area] + [figure $cause removed area] + [figure $cause resized area]}]
    if {$cause eq "fill, not counted"} {
      set net 0.0
    }
    set total_net [expr {$total_net + $net}]
    lappend stage_causes $cause $net
    lappend report [format "%s %+9.1f %+7.2f" $line $net [points $net]]
  }
  lappend report [format "%-40s %14s %14s %14s %+9.1f %+7.2f" total "" "" "" $total_net [points $total_net]]
  if {abs($before_area + $total_net - $after_area) > 0.01} {
    error [format "area: the causes of %s add up to %.3f um2, but the counted area moved by %.3f" \
      $stage $total_net [expr {$after_area - $before_area}]]
  }

  # BUFFERED NETS
  set net_rows 15
  foreach cause $buffer_causes {
    set nets {}
    dict for {key entry} $served {
      if {[lindex $key 0] eq $cause} { lappend nets $entry }
    }
    if {[llength $nets] == 0} { continue }
    set nets [lsort -real -decreasing -index 5 $nets]
    lappend report ""
    lappend report "Nets served by the $cause, by buffer area ([llength $nets] nets)"
    lappend report [format "%-60s %-22s %6s %-22s %7s %7s" driver "driver unit" loads "endpoints in" buffers um2]
    foreach entry [lrange $nets 0 $net_rows-1] {
      lassign $entry title unit loads endpoints buffers area
      lappend report [format "%-60s %-22s %6d %-22s %7d %7.2f" $title $unit $loads [most_common $endpoints] $buffers $area]
    }
    if {[llength $nets] > $net_rows} {
      set rest [lrange $nets $net_rows end]
      lappend report [format "%-60s %-22s %6s %-22s %7d %7.2f" "([llength $rest] other nets)" "" "" "" \
        [::tcl::mathop::+ {*}[lmap entry $rest {lindex $entry 4}]] [::tcl::mathop::+ 0.0 {*}[lmap entry $rest {lindex $entry 5}]]]
    }
    set by_unit {}
    dict for {key entry} $served_units {
      if {[lindex $key 0] eq $cause} { lappend by_unit [list [lindex $key 1] {*}$entry] }
    }
    lappend report "By the unit of the registers and macros that each buffer reaches first:"
    foreach entry [lsort -real -decreasing -index 2 $by_unit] {
      lappend report [format "  %-40s %7d %7.2f" {*}$entry]
    }
  }
  write_report $out/$stage.rpt $report
  set channel [open $out/$stage.causes w]
  puts $channel [list stage $stage core $core_area before $before_area after $after_area causes $stage_causes]
  close $channel
  puts [format "area: %s at %.2f%%, %+.2f points from %d causes, tables in %s" \
    $stage [points $after_area] [points $total_net] [llength $rows] $out/$stage.rpt]

  # WHOLE REPORT
  # The session of the last stage adds up the causes over every stage.
  if {[info exists ::env(AREA_REPORT)] && $::env(AREA_REPORT) ne ""} {
    set stages $::env(AREA_STAGES)
    if {[lindex $stages end] ne $stage} {
      error "area: the whole report is written by the session of [lindex $stages end], not $stage"
    }
    set totals [dict create]
    set first {}
    foreach name $stages {
      set file $out/$name.causes
      if {![file exists $file]} {
        error "area: $file is missing"
      }
      set channel [open $file]
      set record [read $channel]
      close $channel
      if {$first eq ""} {
        set first $record
      }
      foreach {cause net} [dict get $record causes] {
        set merged [regsub {, resized$} $cause {}]
        if {$merged eq $cause || ![dict exists $totals $merged]} {
          set merged $cause
        }
        if {![dict exists $totals $merged]} { dict set totals $merged {0.0 {}} }
        lassign [dict get $totals $merged] area where
        if {$name ni $where} { lappend where $name }
        dict set totals $merged [list [expr {$area + $net}] $where]
      }
    }
    set cause_order [list "scan flop swap" {*}[lmap {cause name master where} $added_rules {set cause}] \
      "synthesized cells, resized" "clock gates, resized" {*}[dict keys $removed_rules]]
    set order {}
    dict for {cause entry} $totals {
      lappend order [list $cause [lsearch -exact $stages [lindex $entry 1 0]] [lsearch -exact $cause_order $cause]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {lindex $entry 0}]
    set start [dict get $first before]
    set target [expr {$tile_utilization * $core_area}]
    set summary {}
    # SUMMARY
    lappend summary "Tile area by unit, class, stage and cause"
    lappend summary "written by scripts/area_tables.tcl (make area-tile) from $::env(AREA_DB) and the stages before it"
    lappend summary ""
    lappend summary "UTILIZATION BY CAUSE"
    lappend summary ""
    lappend summary [format "Core %.1f um2. The outline was sized for %.0f%% (%.1f um2) with the flops at their scan size." \
      $core_area [expr {100 * $tile_utilization}] $target]
    lappend summary ""
    lappend summary [format "%-40s %-36s %9s %7s %12s" cause stages um2 points utilization]
    lappend summary [format "%-40s %-36s %9.1f %7s %11.2f%%" "synthesized cells and macros" synth $start "" [points $start]]
    set running $start
    foreach cause $order {
      lassign [dict get $totals $cause] area where
      set running [expr {$running + $area}]
      lappend summary [format "%-40s %-36s %+9.1f %+7.2f %11.2f%%" $cause [join $where " "] $area [points $area] [points $running]]
    }
    if {abs($running - $after_area) > 0.01} {
      error [format "area: the stages add up to %.3f um2, but %s counts %.3f" $running $stage $after_area]
    }
    lappend summary [format "%-40s %-36s %+9.1f %+7.2f" "over the sizing target" "" [expr {$after_area - $target}] \
      [points [expr {$after_area - $target}]]]

    # SECTIONS
    set sections [list $out/synth.rpt {*}[lmap name $stages {string cat $out/ $name .rpt}]]
    set whole {}
    foreach file $sections {
      if {![file exists $file]} {
        error "area: $file is missing"
      }
      set channel [open $file]
      lappend whole [string trimright [read $channel]] ""
      close $channel
    }
    write_report $::env(AREA_REPORT) [concat $summary [list ""] $whole]
    puts [format "area: %.2f%% after %s, %+.2f points over the sizing target, report in %s" \
      [points $after_area] $stage [points [expr {$after_area - $target}]] $::env(AREA_REPORT)]
  }
}
