source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] band_cover.tcl]

# The view is written without the ports' driving cells, which would
# otherwise count into every arc.
set ::skip_port_drivers 1
set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]

# The views come from the routed tile with its own extracted wires and built
# trees, so the column balances its trunk against the tile's real insertion
# delay.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/extraction.tcl
}
extract_for_timing

set corner $::env(CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/tile.lef
  cut_band_cover $::env(OUT_DIR)/tile.lef
}
write_timing_model -library_name tile_$corner $::env(OUT_DIR)/tile_$corner.lib

# REFERENCE REGISTERS
# The port budgets count from the register that the constraints pick nearest
# the mean clock arrival. Its latency from the clk pin, late and early, lets
# the column clock each tile against its own registers.
set channel [open $::env(OUT_DIR)/tile_${corner}_reference.txt w]
foreach {clock reference} [list clk $::core_clock ring_clk $::ring_clock] {
  set index [lsearch $reference -reference_pin]
  if {$index < 0} {
    error "abstract: the budgets of $clock count from no reference register"
  }
  set pin [lindex $reference [expr {$index + 1}]]
  puts $channel [format "%s %s %.2f %.2f" $clock [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel

