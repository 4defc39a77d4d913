source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design tile
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# AREA
# Plain flops are counted at the size of their scan twins, which replace
# them before placement.
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend banks $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(.*)$} $name -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $banks] != 4} {
  error "expected four SRAM banks, found [llength $banks]"
}

# OUTLINE
set core_target [expr {($cell_area + $macro_area) / $tile_utilization}]
set core_h [snap_up [expr {sqrt($core_target * $tile_aspect)}] $row_group]
set core_w [snap_up [expr {$core_target / $core_h}] $site_width]
puts [format "tile: %.3f x %.3f um of core at %.0f%% from the netlist" $core_w $core_h [expr {100 * $tile_utilization}]]
lassign $tile_frozen_core core_w core_h
set die_w [snap_up [expr {$core_w + 2 * $core_margin}] $outline_grid]
set die_h [snap_up [expr {$core_h + 2 * $core_margin}] $outline_grid]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
puts [format "tile: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $die_w $die_h $core_w $core_h [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_level_tracks [sram_m4_offset]

set_routing_layers -signal $tile_signal_layers

# BANKS
# Banks 0 and 1 sit on the west side, mirrored so that their pin edge faces
# the centre; banks 2 and 3 sit on the east side unmirrored.
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]
set bank_names [lsort -dictionary [lmap inst $banks {$inst getName}]]
set banks [lmap name $bank_names {$block findInst $name}]
set corners [list \
  [list $core_lx $core_ly MY] \
  [list $core_lx [expr {$core_uy - $bank_h}] MY] \
  [list [expr {$core_ux - $bank_w}] $core_ly R0] \
  [list [expr {$core_ux - $bank_w}] [expr {$core_uy - $bank_h}] R0]]
foreach inst $banks corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# PINS
set die_mid_x [expr {$die_w / 2.0}]
set die_mid_y [expr {$die_h / 2.0}]
set west [concat \
  [port_bits {fill_*}] \
  {clk ring_clk rst_n ring_rst_n} [port_bits {tile_id*}] \
  [port_bits {gather_*}]]
place_edge_pins $west west $die_mid_y $pin_layers_horizontal

set east [concat [port_bits {arr_ld0_*}] [port_bits {arr_ld1_*}] \
  {arr_tile_ready arr_array_ready} [port_bits {arr_st_*}]]
place_edge_pins $east east $die_mid_y $pin_layers_horizontal

set south [concat [port_bits {ring_in_*}] {scan_en scan_mode} [port_bits {scan_in*}]]
place_edge_pins $south south $die_mid_x $pin_layers_vertical

set north [concat [port_bits {ring_out_*}] [port_bits {scan_out*}]]
place_edge_pins $north north $die_mid_x $pin_layers_vertical

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}

save_stage 1_floorplan
