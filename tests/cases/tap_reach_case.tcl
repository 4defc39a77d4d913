source [file join [file dirname [info script]] .. .. flow common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(TAP_DEF)

source [file join [file dirname [info script]] .. .. flow tap_reach.tcl]
