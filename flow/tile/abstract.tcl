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

# A view of another mode than func carries the mode in its name
# (tile_scan_en_slow.lib), so that a chip timer can tell the views apart.
# Only the functional session writes the abstract and the reference
# registers, which the column's flow reads.
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
if {$mode eq "func"} {
  set view tile_$corner
} else {
  set view tile_${mode}_$corner
}

# The functional constraints hold scan_en by case analysis and those of the
# scan_en mode leave it free, so a view whose constraints are of another
# mode than its name stops here, before it can overwrite a view.
set scan_en_load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]] 0]
if {([sta::pin_sim_logic_value $scan_en_load] in {0 1}) != ($mode eq "func")} {
  error "abstract: [file tail $::env(SDC)] does not time scan_en as the $mode mode does"
}

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/tile.lef
  cut_band_cover $::env(OUT_DIR)/tile.lef
}
write_timing_model -library_name $view $::env(OUT_DIR)/$view.lib

# REFERENCE REGISTERS
# The port budgets count from the register that the constraints pick nearest
# the mean clock arrival. Its latency from the clk pin, late and early, lets
# the column clock each tile against its own registers.
if {$mode eq "func"} {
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
}

