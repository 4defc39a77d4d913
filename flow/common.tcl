source [file join [file dirname [info script]] settings.tcl]

# A stage that repairs hold reads the fast libraries as a second corner.
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  if {[llength $::hold_liberty_files] == 0} {
    foreach lib [concat $::liberty_files $::env(EXTRA_LIBS)] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [concat $::liberty_files $::env(EXTRA_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib $::hold_liberty_files {
    read_liberty -corner fast $lib
  }
}

# Every stage after the first opens the database of the one before, with the
# constraints and wire values, which a database does not keep.
proc open_stage {db {timed 1}} {
  read_libraries
  read_db $db
  if {$timed} {
    read_sdc $::env(SDC)
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  if {[[ord::get_db_block] getName] eq "tile"} {
    set_dont_use $::tile_dont_use_cells
  }
}

proc repair_hold {args} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::hold_cells]
}

proc save_stage {name} {
  write_db $::env(OUT_DIR)/$name.odb
}

# LAYOUT TOOL STEPS
# These are OpenROAD's plain forms. A stage sources the layout tool's hook
# for a step from LAYOUT_HOOKS, which may redefine them with the tool's own
# commands and options.
proc clock_tree_build {args} {
  clock_tree_synthesis {*}$args
}

proc clock_tree_even {} {}

proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# TRACKS
# M4 tracks are shifted so that the SRAM pins, at 0.288 um steps on M4, lie
# on them wherever a bank sits flush with a core edge. The column keeps the
# same offset, so the tile's pins stay on its tracks.
proc sram_m4_offset {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster fakeram_256x64]
  set box [[lindex [[$master findMTerm {addr_in[0]}] getMPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [expr {fmod($::core_margin + $pin_y, 0.048)}]
}

proc make_level_tracks {m4_offset} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# Pins of one group, centred on a point of one edge, one pin every
# pin_step tracks, taking the layers in turn.
proc place_edge_pins {ports side center layers} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_w [expr {double([$die xMax]) / $dbu}]
  set die_h [expr {double([$die yMax]) / $dbu}]
  set across_y [expr {$side eq "west" || $side eq "east"}]
  set layer_count [llength $layers]
  set per_layer [expr {([llength $ports] + $layer_count - 1) / $layer_count}]
  set half [expr {$::pin_length / 2.0}]

  set slot 0
  foreach port $ports {
    set layer [lindex $layers [expr {$slot % $layer_count}]]
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$across_y} {
      set origin [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
    } else {
      set origin [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
    }
    set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set center_track [expr {round(($center - $origin) / $pitch)}]
    set index [expr {$slot / $layer_count}]
    set track [expr {$center_track + ($index - $per_layer / 2) * $::pin_step}]
    set position [expr {$origin + $track * $pitch}]

    switch $side {
      west  { set location [list $half $position] }
      east  { set location [list [expr {$die_w - $half}] $position] }
      south { set location [list $position $half] }
      north { set location [list $position [expr {$die_h - $half}]] }
    }
    if {$across_y} {
      set size [list $::pin_length $width]
    } else {
      set size [list $width $::pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr slot
  }
}

# Bits of a bus in index order, lowest first.
proc port_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}

# CHECKS
# Each check stops the stage, so that CI fails on it.
# The timer counts a pin that only an unclocked input reaches as
# unconstrained even where a set_max_delay ends on it, as on a hardened
# block's reset pins. Such a pin passes with its slack in the report.
proc check_unconstrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set open {}
  set bounded {}
  set listed 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
      set listed 1
      continue
    }
    if {[regexp {^Warning} $line]} {
      lappend open $line
      set listed 0
      continue
    }
    if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
      set listed 0
      continue
    }
    set pin [get_pins -quiet $name]
    set path_end {}
    if {$pin ne ""} {
      set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    }
    if {$path_end ne "" && [$path_end is_path_delay]} {
      lappend bounded [format "%s %.1f" $name [expr {[$path_end slack] * 1e12}]]
    } else {
      lappend open $name
    }
  }
  set channel [open $report a]
  foreach line $bounded {
    puts $channel "bounded by set_max_delay: $line"
  }
  close $channel
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] fixed inside the core, none overlapping"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      error "supply net $name has no grid"
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  puts "supplies: every supply pin connected, VDD and VSS gridded"
}
