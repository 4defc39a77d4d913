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

# PARASITICS
# The kit's extraction rules hold one model, so the slow session extracts
# once and every corner is timed on that same file.
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  if {$level eq "tile"} {
    cut_band_cover $out/$level.lef
  }
  write_verilog $out/$level.v
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
