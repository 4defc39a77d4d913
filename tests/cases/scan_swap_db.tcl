source [file join [file dirname [info script]] .. .. flow common.tcl]

# A netlist links against the cells' views alone, so no timing is read.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design tile
save_stage 2_pdn
