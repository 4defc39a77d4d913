# A cell's wells are each shared with the neighbouring row on that side. A
# well is served by a tap in the cell's own row, or by one in the row that
# shares it, where the row piece of the cell or of the tap runs from one to
# the other.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [expr {([$box yMin] - $core_y) / $row_step}] [list [$box xMin] [$box xMax]]
}
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps [expr {($y - $core_y) / $row_step}] $x
  }
}
set reach [expr {round($tap_reach * $dbu)}]

proc in_span {spans index x other_x} {
  if {![dict exists $spans $index]} { return 0 }
  foreach span [dict get $spans $index] {
    lassign $span low high
    if {$low <= $x && $x < $high} { return [expr {$low <= $other_x && $other_x < $high}] }
  }
  return 0
}

proc tap_serves {taps spans index x tap_index reach} {
  if {![dict exists $taps $tap_index]} { return 0 }
  foreach tap_x [dict get $taps $tap_index] {
    if {abs($tap_x - $x) > $reach} { continue }
    if {$tap_index == $index || [in_span $spans $index $x $tap_x] || [in_span $spans $tap_index $tap_x $x]} {
      return 1
    }
  }
  return 0
}

set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} { continue }
  lassign [$inst getLocation] x y
  set index [expr {($y - $core_y) / $row_step}]
  if {[tap_serves $taps $spans $index $x $index $reach]} { continue }
  if {[tap_serves $taps $spans $index $x [expr {$index - 1}] $reach]
      && [tap_serves $taps $spans $index $x [expr {$index + 1}] $reach]} {
    continue
  }
  incr far
}
puts "tap reach: $far cells further than $tap_reach um from a tap along one of their wells"
if {$far > 0} {
  error "tap reach: $far cells without a tap within $tap_reach um along one of their wells"
}
