# INPUTS
# Every input is required. The typical session also reads the parasitics,
# because it splits each register's power, and the other two sum leakage.
foreach name {POWER_LEVEL POWER_CORNER POWER_DB POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power: $name is not set"
  }
}
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
if {$corner ni {slow typical fast}} {
  error "power: POWER_CORNER is $corner, not slow, typical or fast"
}
set split_registers [expr {$corner eq "typical"}]
source [file join [file dirname [info script]] .. flow common.tcl]

set inputs [concat $::env(POWER_DB) $::env(POWER_SDC) $::env(POWER_ACTIVITY) $liberty_files $::env(EXTRA_LIBS) $::env(EXTRA_LEFS)]
if {$split_registers} {
  if {![info exists ::env(POWER_SPEF)] || [string trim $::env(POWER_SPEF)] eq ""} {
    error "power: POWER_SPEF is not set for the typical session"
  }
  lappend inputs $::env(POWER_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    error "power: $file is missing"
  }
}

# A library of another corner would mix its leakage into this one's.
set corner_tags {slow SS typical TT fast FF}
foreach file [concat $liberty_files $::env(EXTRA_LIBS)] {
  set name [file tail $file]
  if {[regexp {_(SS|TT|FF)_} $name -> tag] && $tag ne [dict get $corner_tags $corner]} {
    error "power: $name belongs to another corner than $corner"
  }
  if {[regexp {_(slow|typical|fast)\.lib} $name -> tag] && $tag ne $corner} {
    error "power: $name belongs to another corner than $corner"
  }
}
file mkdir $::env(POWER_OUT)

# DESIGN
read_libraries
if {[file extension $::env(POWER_DB)] eq ".def"} {
  read_def $::env(POWER_DB)
} else {
  read_db $::env(POWER_DB)
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "power: $::env(POWER_DB) holds [$block getName], not $level"
}
# The kit's libraries count in ps and fF, while the sign-off writes the mode's
# constraints in ns and pF. Densities below are given per ns as well.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_SDC)
if {$split_registers} {
  read_spef $::env(POWER_SPEF)
}

# ACTIVITY
# Densities are in transitions per second and pins are named with dots and
# escaped brackets, as the sign-off's workload wrote them.
set activity [dict create]
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin density duty]} {
    dict set activity [string map {\\ {}} $pin] [list $density $duty]
  }
}
close $channel
if {[dict size $activity] == 0} {
  error "power: $::env(POWER_ACTIVITY) gives no pin activity"
}

proc plain {name} {
  return [string map {\\ {} / .} $name]
}

set applied 0
foreach pin [get_pins -hierarchical *] {
  set name [plain [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr applied
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr applied
  }
}
if {$applied == 0} {
  error "power: no pin of $level matches the activity file"
}
puts "power: activity set on $applied pins and ports of [dict size $activity] given"

proc power_of {inst} {
  return [sta::instance_power $inst [sta::cmd_scene]]
}

# LEAKAGE BY THRESHOLD
# Macros are summed by name. The tiles of the column are left to the tile's
# own sessions, whose view carries no leakage.
set flavors {_ASAP7_75t_L LVT _ASAP7_75t_SL SLVT _ASAP7_75t_R RVT}
set sums [dict create]
set unmodelled {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      lappend unmodelled "[plain [get_full_name $inst]] ($cell)"
    }
    continue
  }
  if {[$master isBlock]} {
    set flavor "macro $cell"
  } elseif {![regexp {(_ASAP7_75t_(L|SL|R))$} $cell -> suffix]} {
    error "power: $cell has no threshold flavor in its name"
  } else {
    set flavor [dict get $flavors $suffix]
  }
  if {![dict exists $sums $flavor]} {
    dict set sums $flavor {0 0.0}
  }
  lassign [dict get $sums $flavor] count leakage
  dict set sums $flavor [list [incr count] [expr {$leakage + [lindex [power_of $inst] 2]}]]
}
if {[llength $unmodelled] > 0} {
  error "power: [llength $unmodelled] cells have no library, first [lindex $unmodelled 0]"
}
set channel [open $::env(POWER_OUT)/${level}_leakage_$corner.txt w]
puts $channel "corner $corner"
puts $channel "libraries [llength [concat $liberty_files $::env(EXTRA_LIBS)]]"
dict for {flavor entry} $sums {
  puts $channel "$flavor\t[join $entry \t]"
}
close $channel
puts "power: leakage at $corner by threshold in $::env(POWER_OUT)/${level}_leakage_$corner.txt"

# REGISTER CLOCK PINS
# Each register is taken once as the workload leaves it and once with every
# pin but its clock held still. What remains is the power of its clock pin.
if {$split_registers} {
  set registers {}
  foreach inst [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "power: $level has no registers"
  }
  # Every figure before is taken ahead of the first change, since each
  # change makes the timer propagate the activity again.
  set before [dict create]
  foreach inst $registers {
    dict set before [get_full_name $inst] [power_of $inst]
  }
  set clock_pins [dict create]
  foreach inst $registers {
    set clocks {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] in {power ground}} { continue }
      if {[get_property $pin is_register_clock]} {
        lappend clocks [get_property $pin lib_pin_name]
        continue
      }
      set name [plain [get_full_name $pin]]
      set duty 0.5
      if {[dict exists $activity $name]} {
        set duty [lindex [dict get $activity $name] 1]
      }
      set_power_activity -pins $pin -density 0 -duty $duty
    }
    if {[llength $clocks] != 1} {
      error "power: register [plain [get_full_name $inst]] has [llength $clocks] clock pins"
    }
    dict set clock_pins [get_full_name $inst] [lindex $clocks 0]
  }
  set channel [open $::env(POWER_OUT)/${level}_registers.tsv w]
  puts $channel "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w"
  foreach inst $registers {
    set name [get_full_name $inst]
    lassign [power_of $inst] internal switching
    puts $channel [join [list [plain $name] [get_property $inst ref_name] [dict get $clock_pins $name] \
      {*}[dict get $before $name] $internal $switching] \t]
  }
  close $channel
  puts "power: [llength $registers] registers split in $::env(POWER_OUT)/${level}_registers.tsv"
}
puts "power: $level $corner session done"
