source [file join [file dirname [info script]] .. common.tcl]

# The view is written without the ports' driving cells, which would
# otherwise count into every arc.
set ::skip_port_drivers 1
open_stage $::env(IN_DB)
estimate_parasitics -placement

# The column places the tile from this abstract and times it with these
# views until the tile is routed, so its figures are estimates.
set corner $::env(CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/tile.lef
}
write_timing_model -library_name tile_$corner $::env(OUT_DIR)/tile_$corner.lib
