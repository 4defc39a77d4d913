# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set sram_master fakeram_256x64
# A stage that writes another corner's timing view reads that corner's
# libraries alone.
set liberty_files $::env(SLOW_LIBS)
if {[info exists ::env(CORNER_LIBS)] && [string trim $::env(CORNER_LIBS)] ne ""} {
  set liberty_files $::env(CORNER_LIBS)
}
set hold_liberty_files {}
if {[info exists ::env(HOLD_LIBS)]} {
  set hold_liberty_files $::env(HOLD_LIBS)
}
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R}
# The DC clock gates take 0.70 um2 against the 0.32 of ICGx5, which drives
# the leaf buffers under a gate as well. The tile, whose area is paid 32
# times, bars them.
set tile_dont_use_cells {ICG*DC_ASAP7*}

# GRID
# Every outline and origin is a multiple of 0.576 um, the least common
# multiple of the M4 to M7 pitches.
set outline_grid 0.576
set site_width 0.054
set row_height 0.270
set row_group 2.160 ;# eight rows, also a multiple of the M4 pitch

# FLOORPLAN
set tile_utilization 0.56
set tile_aspect 1.06 ;# core height over width
# The tile's core and outline were frozen at RTL freeze, sized at 56% from
# the netlist of that day. Later netlists keep them.
set tile_frozen_core {93.690 101.520}
set core_margin 1.080
set macro_halo 1.000
set macro_pin_halo 2.000 ;# room for hold buffers at the SRAM pins
set min_row_width 14.0 ;# shorter row pieces get no tap, so none are kept
# The tile leaves M6 to the column over a band along its west edge, where
# its west banks lie, so that the column's lanes reach M7 over the tile
# beside the spine. The tile's west pins are on M4, which it keeps.
set column_band_width 36.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_reach 30.0 ;# ASAP7's rule, from each cell along both wells
set tap_cover 28.5 ;# the tile's own taps, half their spacing in a row

# PINS
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_step 2 ;# tracks between neighbouring pins on one layer
set pin_length 0.384

# ROUTING LAYERS
set tile_signal_layers M1-M6
# The tile's routes start on M2, and M1 is left to the cells' pins. The
# router's M1 stubs across a pin, between two of its own M1-M2 vias, made the
# pin wider over the cell's own V0, which breaks V0.M1.AUX.3 of the deck
# (two markers in the tiles of run 019, none in stock blocks, which route
# from M2).
set tile_route_signal_layers M2-M6
set column_signal_layers M2-M7
set tile_clock_layers M4-M6
# The column's trunks run up to 460 um, so its clock nets keep to the upper
# layers.
set column_clock_layers M5-M7

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk 16 ring_clk 1} ;# clock and number of chains, in chain order
set scan_band 5.4 ;# height of one serpentine band of a chain
set scan_leaf_band 10.8 ;# height of one band of leaf centres, once the tree stands
set scan_port_buffer BUFx2_ASAP7_75t_L ;# at a scan port without one
# The flops of the synchronizer wrappers (stage in sync_cell, sync_stage and
# align_stage in reset_sync) stay plain flops off the chains, because a
# synchronizer's first stage may feed nothing but its second.
set scan_keep_plain {\.(stage|sync_stage|align_stage)\\?\[[0-9]+\\?\]}

# PLACEMENT
set place_density 0.70
set scan_enable_buffer BUFx12_ASAP7_75t_L ;# a BUFx8 reached 323 ps of slew at SS over a group and its wire
set scan_enable_group 160 ;# halving gives 32 groups of about 134 pins

# CLOCK TREE
# M5 has 19 ohm/um against the 51 of the platform's clock estimate, and the
# tree is built to 60 ps at the register pins at SS, so that the typical
# corner stays well inside ASAP7's limit of 60 ps there.
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The tile's root drives about a dozen leaf and gate buffers over some 100 um
# of wire, where a BUFx12f reached 53 ps at its own output and 62 ps at its
# loads at SS. The tree is aimed at the register pins alone, so the root is
# sized here.
set tile_clock_root_buffer BUFx24_ASAP7_75t_L
# An SRAM clock pin is 25 fF, on which a BUFx6f reached 58 to 60 ps at SS.
set clock_bank_buffer BUFx12f_ASAP7_75t_L
set clock_sink_slew 60
set clock_cluster_size 24
# In the tile, most leaves of 24 um held 12 to 16 sinks. At 36 um they fill
# closer to the 24 that the slew allows, which took some 55 buffers (4 um2)
# off the tile's tree in run 023.
set tile_clock_cluster_diameter 36
set clock_max_skew 30
set clock_slew_limit 60 ;# typical corner, every pin of the tree
set hold_margin 5
# Hold repair may take the library's hold buffers, which give more delay for
# their area than BUFx2. No other step uses them.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ROUTING
set route_time_limit 1200 ;# seconds; violations left at the limit stay in the report
set signal_slew_limit 320 ;# ps, the libraries' default_max_transition at SS
set route_slew_margin 5 ;# percent of the slew limit kept in hand on the global route's wires

# FILL
# Each threshold has its own fillers, which the placer sets beside cells of
# the same implant.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
