source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::skip_port_drivers 1
read_libraries
read_def $::env(CASE_DEF)
read_sdc $::env(CASE_SDC)
source $rc_script
set_propagated_clock [all_clocks]
read_spef $::env(CASE_SPEF)
write_timing_model -library_name liberty_case_$::env(CORNER) $::env(CASE_VIEW)
