source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile band_cover.tcl]

# The views are written without the ports' driving cells, because the design
# that reads a view brings its own drivers, and some timers count a driving
# cell into every arc of the model.
set ::skip_port_drivers 1
set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]

set level [[ord::get_db_block] getName]
set corner $::env(CORNER)
set out $::env(HANDOFF_OUT)
set spef $out/$level.spef

# A view of another mode than func carries the mode in its name
# (column_scan_en_slow.lib) and times the functional slow session's SPEF.
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
set first [expr {$corner eq "slow" && $mode eq "func"}]

# The functional constraints hold scan_en by case analysis and those of the
# scan_en mode leave it free, so a view whose constraints are of another
# mode than its name stops here, before it can overwrite a view.
set scan_en_load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]] 0]
if {([sta::pin_sim_logic_value $scan_en_load] in {0 1}) != ($mode eq "func")} {
  error "hand-off: [file tail $::env(SDC)] does not time scan_en as the $mode mode does"
}

# PARASITICS
# The kit's extraction rules hold one model, so the slow session extracts
# once and every corner is timed on that same file.
if {$first} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ABSTRACT AND NETLIST
if {$first} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  if {$level eq "tile"} {
    cut_band_cover $out/$level.lef
  }
  write_verilog $out/$level.v
}

# TIMING VIEW
if {$mode eq "func"} {
  set view ${level}_$corner
} else {
  set view ${level}_${mode}_$corner
}
write_timing_model -library_name $view $out/$view.lib
