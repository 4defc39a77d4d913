# HOLD CELLS
# A buffer that alone drives a port or a block pin can become a hold cell
# instead of gaining hold buffers in front of it. The largest hold cell no
# larger than the buffer is tried first, since it gives the most delay at no
# cost in area, and a larger one only where that is short. A swap that would
# cost the end setup is not made, and where hold_cell_setup_floor is set,
# none that takes the end's setup below it or below what it was.
proc end_slack {side end path_delay} {
  set paths [find_timing_paths $side $end -path_delay $path_delay]
  if {[llength $paths] == 0} { return "" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc hold_cell_list {} {
  set db [ord::get_db]
  return [lsort -real -index 1 [lmap cell [get_lib_cells $::hold_cells] {
    list [get_name $cell] [master_area [$db findMaster [get_name $cell]]]
  }]]
}

# The end is timed -from an input port and -to anything else. Returns the
# area added, or "" where the buffer stays.
proc make_hold_cell {buffer side end delay_cells} {
  set hold [end_slack $side $end min]
  set original [[$buffer getMaster] getName]
  set original_area [master_area [$buffer getMaster]]
  set within {}
  set beyond {}
  foreach cell $delay_cells {
    if {[lindex $cell 1] <= $original_area + 1e-6} {
      set within [linsert $within 0 $cell]
    } else {
      lappend beyond $cell
    }
  }
  set floor 0.0
  if {[info exists ::hold_cell_setup_floor]} {
    set floor [expr {min([end_slack $side $end max], $::hold_cell_setup_floor)}]
  }
  set best $original
  set best_hold $hold
  foreach cell [concat $within $beyond] {
    replace_cell [$buffer getName] [lindex $cell 0]
    set setup [end_slack $side $end max]
    if {$setup ne "" && $setup < $floor} { continue }
    set new_hold [end_slack $side $end min]
    if {$new_hold > $best_hold} {
      set best [lindex $cell 0]
      set best_hold $new_hold
    }
    if {$best_hold >= $::hold_margin} { break }
  }
  replace_cell [$buffer getName] $best
  if {$best eq $original} { return "" }
  return [expr {[master_area [[ord::get_db] findMaster $best]] - $original_area}]
}

# The one buffer on a port's net, on the port's side.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      if {$buffer ne "NULL"} { return "NULL" }
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} { return "NULL" }
  return $buffer
}

# The buffer whose output net reaches this input pin and nothing else.
proc pin_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "NULL" }
  set buffer "NULL"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    } elseif {[$other getInst] ne [$iterm getInst] || [$other getMTerm] ne [$iterm getMTerm]} {
      return "NULL"
    }
  }
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} { return "NULL" }
  return $buffer
}
