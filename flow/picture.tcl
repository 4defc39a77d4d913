foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc middle {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rulers {} ;# x0 y0 x1 y1 text
set labels {} ;# x y anchor colour size text

# MARKED CELLS
# Instances whose names match PICTURE_MARK, such as an ECO's new cells, are
# highlighted and each group of them near one spot is labelled with
# PICTURE_MARK_LABEL, where %d stands for the count. An empty label leaves
# the spots without text. Without PICTURE_MARK the picture is as before.
set marked {}
set mark_label "%d new cells"
if {[info exists ::env(PICTURE_MARK_LABEL)]} {
  set mark_label $::env(PICTURE_MARK_LABEL)
}
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
      lappend marked $inst
    }
  }
  if {[llength $marked] == 0} {
    error "picture: no instance matches $::env(PICTURE_MARK)"
  }
  set spots {} ;# x y count
  foreach inst $marked {
    lassign [middle [$inst getBBox]] x y
    set index 0
    set found -1
    foreach spot $spots {
      if {abs([lindex $spot 0] - $x) < 5.0 && abs([lindex $spot 1] - $y) < 5.0} {
        set found $index
      }
      incr index
    }
    if {$found < 0} {
      lappend spots [list $x $y 1]
    } else {
      lset spots $found 2 [expr {[lindex $spots $found 2] + 1}]
    }
  }
  if {$mark_label eq ""} {
    set spots {}
  }
  foreach spot $spots {
    lassign $spot x y count
    set west [expr {$x < $die_w / 2}]
    set anchor [expr {$west ? "left center" : "right center"}]
    set x [expr {$west ? $x + 2.0 : $x - 2.0}]
    lappend labels [list $x $y $anchor yellow 10 [format $mark_label $count]]
  }
}

# MARKED NETS
# Nets whose names match PICTURE_MARK_NETS are highlighted and put in focus,
# so that a routed picture draws their wires alone.
set marked_nets {}
if {[info exists ::env(PICTURE_MARK_NETS)] && $::env(PICTURE_MARK_NETS) ne ""} {
  foreach net [$block getNets] {
    if {[string match $::env(PICTURE_MARK_NETS) [$net getName]]} {
      lappend marked_nets $net
    }
  }
  if {[llength $marked_nets] == 0} {
    error "picture: no net matches $::env(PICTURE_MARK_NETS)"
  }
}

# REGISTERS BY UNIT
# PICTURE_UNITS lists instance name patterns, and the registers that match
# each are highlighted in a colour of their own, with a key above the die.
set units {}
if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS) ne ""} {
  set group 2
  foreach pattern $::env(PICTURE_UNITS) {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      error "picture: no register matches $pattern"
    }
    lappend units [list $group $pattern $members]
    incr group
  }
}
set unit_colours {2 cyan 3 magenta 4 red 5 darkGreen 6 darkMagenta 7 blue}

if {[$block getName] eq "column"} {
  # TILES
  set tiles_x0 $die_w
  set tiles_x1 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set tiles_x0 [expr {min($tiles_x0, [um [$box xMin]])}]
    set tiles_x1 [expr {max($tiles_x1, [um [$box xMax]])}]
    lappend labels [concat [middle $box] center black 12 [list [$inst getName]]]
  }

  # SPINE AND EAST STRIP
  lappend rulers [list 0 -10 $tiles_x0 -10 ""]
  lappend labels [list [expr {$tiles_x0 / 2}] -11 "top center" white 10 spine]
  lappend rulers [list $tiles_x1 -10 $die_w -10 ""]
  lappend labels [list [expr {($tiles_x1 + $die_w) / 2}] -11 "top center" white 10 "east strip"]

  # The column is drawn upright and 1600 pixels tall, so that the 4 um east
  # strip still shows several pixels wide.
  set key_y [expr {$die_h + 4.0}]
  foreach unit $units {
    lassign $unit group pattern members
    set colour [dict get $unit_colours $group]
    lappend labels [list -19.0 $key_y "bottom left" $colour 10 "$pattern: [llength $members] registers"]
    set key_y [expr {$key_y + 8.0}]
  }
  set area [list -20 -28 [expr {$die_w + 28}] [expr {$key_y + 4.0}]]
  set scale [list -resolution [expr {([lindex $area 3] - [lindex $area 1]) / 1600}]]
} else {
  # BANKS
  # A ruler along each bank's signal pins marks its pin edge. The name sits
  # toward the tile's north or south edge, clear of the ruler's own text.
  foreach inst $macros {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set x [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    lappend rulers [list $x [um [tcl::mathfunc::min {*}$ys]] $x [um [tcl::mathfunc::max {*}$ys]] pins]

    set box [$inst getBBox]
    lassign [middle $box] x y
    set y [expr {$y + ($y > $die_h / 2 ? 0.25 : -0.25) * [um [$box getDY]]}]
    set scope [split [string map {\\ {}} [$inst getName]] .]
    lappend labels [list $x $y "bottom center" black 12 [lindex $scope 0]]
    lappend labels [list $x $y "top center" black 9 [join [lrange $scope 1 end] .]]
  }

  # WEST BAND
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      set y [expr {[um [$box yMin]] - 6.0}]
      lappend rulers [list [um [$box xMin]] $y [um [$box xMax]] $y "west band, M6"]
    }
  }

  # PIN GROUPS
  # Ports are grouped by the first two words of their names, with a trailing
  # underscore where words were dropped, and each edge lists its groups in
  # the order that they lie along it.
  set groups [dict create west {} east {} south {} north {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side north
    }
    regsub {\[.*} [string map {\\ {}} [$bterm getName]] {} name
    set words [split $name _]
    set group [join [lrange $words 0 1] _]
    if {[llength $words] > 2} {
      append group _
    }
    dict lappend groups $side [concat $group [middle $box]]
  }
  dict for {side pins} $groups {
    set along [expr {$side in {west east} ? 2 : 1}]
    set names {}
    set sum 0.0
    foreach pin [lsort -real -index $along $pins] {
      if {[lindex $names end] ne [lindex $pin 0]} {
        lappend names [lindex $pin 0]
      }
      set sum [expr {$sum + [lindex $pin $along]}]
    }
    set center [expr {$sum / [llength $pins]}]
    switch $side {
      west - east {
        set x [expr {$side eq "west" ? -3.0 : $die_w + 3.0}]
        set anchor [expr {$side eq "west" ? "right center" : "left center"}]
        set step 2.2
        set y [expr {$center - $step * ([llength $names] - 1) / 2.0}]
        foreach name $names {
          lappend labels [list $x $y $anchor white 10 $name]
          set y [expr {$y + $step}]
        }
      }
      south {
        lappend labels [list $center -1.5 "top center" white 10 [join $names "  "]]
      }
      north {
        lappend labels [list $center [expr {$die_h + 1.5}] "bottom center" white 10 [join $names "  "]]
      }
    }
  }

  set area [list -20 -8 [expr {$die_w + 20}] [expr {$die_h + 8}]]
  set scale [list -width 800]
}

# DRAWING
# Labels, rulers and highlights are drawn only by a running GUI, so the
# picture is taken in one on Qt's offscreen display.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $routed

  foreach inst $macros {
    gui::highlight_inst [$inst getName] 1
  }
  foreach inst $marked {
    gui::highlight_inst [$inst getName] 3
  }
  foreach net $marked_nets {
    gui::focus_net $net
    gui::highlight_net [$net getName] 3
  }
  foreach unit $units {
    lassign $unit group pattern members
    foreach inst $members {
      gui::highlight_inst [$inst getName] $group
    }
  }
  foreach ruler $rulers {
    gui::add_ruler {*}$ruler
  }
  foreach label $labels {
    lassign $label x y anchor colour size text
    add_label -position [list $x $y] -anchor $anchor -color $colour -size $size $text
  }

  save_image {*}$scale -area $area $::env(PNG)
} false
