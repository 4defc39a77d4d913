if {$argc != 7} {
  puts stderr "usage: tclsh liberty_shift_arc.tcl view copy pin timing_type early|late|any table delta_ps"
  exit 2
}
lassign $argv source copy pin type side table delta

proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return $index }
      }
    }
  }
  error "unbalanced group"
}

set channel [open $source]
set text [read $channel]
close $channel

# PIN
set quoted [string map {[ \\[ ] \\]} $pin]
if {![regexp -indices "pin\\s*\\(\\s*\"?$quoted\"?\\s*\\)\\s*\\\{" $text pin_at]} {
  error "no pin $pin in $source"
}
set pin_open [lindex $pin_at 1]
set pin_close [group_end $text $pin_open]

# ARC
# The early arc of a pin is the one with an sdf_cond.
set start $pin_open
set found ""
while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $text timing_at] && [lindex $timing_at 0] < $pin_close} {
  set open [lindex $timing_at 1]
  set close [group_end $text $open]
  set body [string range $text $open $close]
  set start $close
  if {![regexp "timing_type\\s*:\\s*\"?$type\"?\\s*;" $body]} { continue }
  set early [regexp {sdf_cond\s*:} $body]
  if {($side eq "early" && !$early) || ($side eq "late" && $early)} { continue }
  set found [list $open $close]
  break
}
if {$found eq ""} {
  error "no $side $type arc at $pin in $source"
}

# TABLE
lassign $found open close
set body [string range $text $open $close]
if {![regexp -indices "$table\\s*\\(\\s*\\w+\\s*\\)\\s*\\\{\[^\\\}\]*values\\s*\\((\[^\\)\]*)\\)" $body -> values_at]} {
  error "no $table table in the $side $type arc of $pin"
}
set values [string range $body {*}$values_at]
set shifted [regsub -all {(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $values "\[format %.2f \[expr {\\1 + $delta}\]\]"]
set shifted [subst -novariables -nobackslashes $shifted]
set from [expr {$open + [lindex $values_at 0]}]
set to [expr {$open + [lindex $values_at 1]}]
set text [string replace $text $from $to $shifted]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "$copy: $pin $side $type $table moved by $delta ps"
