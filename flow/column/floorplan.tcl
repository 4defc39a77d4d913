source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design column
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# The tiles are stacked from u_tile0 in the south to u_tile7 in the north,
# between the spine on the west and the strip of port buffers on the east.
set tile_master [$db findMaster tile]
set tile_w [expr {double([$tile_master getWidth]) / $dbu}]
set tile_h [expr {double([$tile_master getHeight]) / $dbu}]
set die_w [expr {$spine_width + $tile_w + $east_strip_width}]
set die_h [expr {2 * $end_channel_height + $tile_count * $tile_h + ($tile_count - 1) * $channel_height}]
set core_ux [expr {$core_margin + [snap_down [expr {$die_w - 2 * $core_margin}] $site_width]}]
set core_uy [expr {$core_margin + [snap_down [expr {$die_h - 2 * $core_margin}] $row_height]}]
puts [format "column: die %.3f x %.3f um, tile %.3f x %.3f um" $die_w $die_h $tile_w $tile_h]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]

# The tile's M4 tracks continue into the column, since every tile origin
# is on the outline grid.
make_level_tracks [sram_m4_offset]
set_routing_layers -signal $column_signal_layers

# TILES
set tile_x $spine_width
for {set k 0} {$k < $tile_count} {incr k} {
  set tile_y [expr {$end_channel_height + $k * ($tile_h + $channel_height)}]
  if {abs($tile_x / $outline_grid - round($tile_x / $outline_grid)) > 1e-6 ||
      abs($tile_y / $outline_grid - round($tile_y / $outline_grid)) > 1e-6} {
    error "u_tile$k origin $tile_x $tile_y is off the $outline_grid um grid"
  }
  place_macro -macro_name u_tile$k -location [list $tile_x $tile_y] -orientation R0 -exact
  [$block findInst u_tile$k] setPlacementStatus FIRM
}

# RESPONSE CHANNEL
# The network port's response logic is placed in the channel above u_tile4.
# Where the tiles' west band ends there (x 36 to 54 um) the detailed router
# met more wires than tracks, so global placement fills at most 30% of
# that stretch. The blockage is soft, because the taps stand in it.
set channel_y [expr {$end_channel_height + 4 * ($tile_h + $channel_height) + $tile_h}]
set blockage [odb::dbBlockage_create $block [expr {round(36.0 * $dbu)}] [expr {round($channel_y * $dbu)}] \
  [expr {round(54.0 * $dbu)}] [expr {round(($channel_y + $channel_height) * $dbu)}]]
$blockage setMaxDensity $response_channel_density
$blockage setSoft

# ARRAY PINS
# Each column array pin sits at the height of the tile pin that it serves,
# across the strip of port buffers.
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  if {![string match arr_* $name]} { continue }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  regexp {^([a-z0-9_]+)(\[(\d+)\])?$} $name -> bus - bit
  for {set k 0} {$k < $tile_count} {incr k} {
    if {$bit eq ""} {
      set port "$bus\[$k\]"
    } else {
      set port "$bus\[[expr {64 * $k + $bit}]\]"
    }
    set y [expr {$end_channel_height + $k * ($tile_h + $channel_height) + $offset}]
    place_pin -pin_name $port -layer M4 -location [list [expr {$die_w - $pin_length / 2.0}] $y] \
      -pin_size [list $pin_length 0.024]
  }
}

# WEST PINS
set network [concat {clk ring_clk rst_n ring_rst_n} [port_bits {net_req_*}]]
place_edge_pins $network west [expr {$die_h / 2.0}] $pin_layers_horizontal

# The placer puts the network port's response slots in the channel above
# u_tile4, so their pins face that channel rather than the middle.
set response_center [expr {$end_channel_height + 5 * ($tile_h + $channel_height) - $channel_height / 2.0}]
place_edge_pins [port_bits {net_rsp_*}] west $response_center $pin_layers_horizontal

set ring [concat [port_bits {ring_in_*}] [port_bits {ring_out_*}] {scan_en scan_mode} [port_bits {scan_in*}] [port_bits {scan_out*}]]
place_edge_pins $ring west [expr {$end_channel_height + $tile_h / 2.0}] $pin_layers_horizontal

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}

save_stage 1_floorplan
