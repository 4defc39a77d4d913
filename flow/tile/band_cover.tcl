# The abstract covers M6 whole. Its cover is cut back to the tile's own M6
# obstruction of the west band, which no wire of the tile enters.
proc cut_band_cover {lef} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $band] != 1} {
    error "abstract: [llength $band] M6 band obstructions, 1 expected"
  }
  lassign [lindex $band 0] band_x0 band_y0 band_x band_y1
  if {$band_x0 != [$die xMin] || $band_y0 != [$die yMin] || $band_y1 != [$die yMax]} {
    error "abstract: the M6 band does not run along the whole west edge"
  }
  set cover [list [list $band_x [$die yMin] [$die xMax] [$die yMax]]]
  set rects {}
  foreach box $cover {
    lappend rects [format "        RECT  %s ;" [join [lmap v $box {format %.3f [expr {double($v) / $dbu}]}]]]
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set full [format {LAYER M6 ;\s*RECT\s+0 0 %s %s ;} \
    [string trimright [string trimright [format %.3f [expr {double([$die xMax]) / $dbu}]] 0] .] \
    [string trimright [string trimright [format %.3f [expr {double([$die yMax]) / $dbu}]] 0] .]]
  set count [regsub $full $text "LAYER M6 ;\n[join $rects \n]" text]
  if {$count != 1} {
    error "abstract: found $count whole M6 covers in the abstract, 1 expected"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
