source [file join [file dirname [info script]] .. common.tcl]

# The abstract needs no timing, so the stage reads no constraints.
open_stage $::env(IN_DB) 0

write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/[[ord::get_db_block] getName].lef
