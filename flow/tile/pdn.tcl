source [file join [file dirname [info script]] .. common.tcl]

open_stage $::env(IN_DB)

# TAPS
# Every bank is flush with the core on its outer sides, so the horizontal
# halo lies only at its pin edge, which gets the wider one. Row pieces under
# min_row_width would get no tap, so they are dropped.
cut_rows -halo_width_x $macro_pin_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Rows alternate N and FS, so each well is shared by two neighbouring rows
# and a tap serves the wells of both. Taps go into the even rows, evenly
# spaced so that every site lies within tap_cover of one, with no end caps,
# which ASAP7 does not need. An odd row piece that is not lined by even row
# pieces over its whole span on both sides, as beside a bank's halo or at the
# top of the core, gets taps of its own. Taps in every row took 432 cells in
# run 021.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_cell]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core_y [[$block getCoreArea] yMin]

set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [expr {([$box yMin] - $core_y) / $row_step}] [list [$box xMin] [$box xMax]]
}

proc lined {spans index low high} {
  if {![dict exists $spans $index]} { return 0 }
  foreach span [dict get $spans $index] {
    if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} { return 1 }
  }
  return 0
}

set taps 0
set own 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_step}]
  if {$index % 2 == 1 && [lined $spans [expr {$index - 1}] [$box xMin] [$box xMax]]
      && [lined $spans [expr {$index + 1}] [$box xMin] [$box xMax]]} {
    continue
  }
  if {$index % 2 == 1} { incr own }
  set width [expr {[$box xMax] - [$box xMin]}]
  set count [expr {int(ceil($width / (2.0 * $tap_cover * $dbu)))}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set centre [expr {[$box xMin] + $width * (2 * $slot + 1) / (2.0 * $count)}]
    set x [expr {[$box xMin] + round(($centre - [$box xMin] - [$tap_master getWidth] / 2.0) / $site) * $site}]
    set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]_$slot"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr taps
  }
}
puts "taps: $taps in [llength [$block getRows]] row pieces, $own odd pieces with taps of their own"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the tile's supply pins, which the column's M7 straps
# cross.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.760 -offset 0.288
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.760 -offset 0.576
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
# The banks' supply pins are M4 bars across their width, joined by M5
# straps over each bank.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo 0.5
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.880 -offset 0.720
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# WEST BAND FOR THE COLUMN
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 0 [$die yMin] [expr {round($column_band_width * $dbu)}] [$die yMax]
puts [format "west band: M6 kept free below x = %.3f um" $column_band_width]

save_stage 2_pdn
