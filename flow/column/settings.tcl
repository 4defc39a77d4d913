# FLOORPLAN
set tile_count 8
set spine_width 11.520
set channel_height 11.520
set end_channel_height 5.760
set east_strip_width 4.032
set tile_halo 1.000
set response_channel_density 30 ;# percent
# The rows of the east strip are 1.9 um wide, and they hold the array port
# buffers beside the tiles' pins.
set column_min_row_width 1.0

# CLOCK TREE
# Trunk buffers stand at most 50 um apart. Unbuffered, the trunk's long nets
# gave 95 ps of slew at trunk buffer inputs at the typical corner, and a
# 57 um segment of the ring trunk reached 65.4 ps at SS.
set clock_buffer_distance 50.0
# Leaves of 24 um left many channel and east-strip leaves with a few sinks
# each. At 36 um, as in the tile, the trees took 382 buffers in place of
# 437, and the routed column met every budget row of revision 2 (run 034).
set clock_cluster_diameter 36

# TILE CLOCKS
# The routed column of run 029 came out about 5 ps later against its tiles
# than the tree's estimate, so aiming at 10 ps puts it near the 16.6 ps of
# run 022, from which revision 2 of the budgets was derived.
set tile_clock_offset 10.0 ;# ps at SS, the tiles' reference registers ahead of the column's registers

# HOLD
# Flat timing read hold into the tiles up to 5 ps short of the column's own
# timing on their views (run 034: +4.6 ps in the column's flow, -0.4 ps flat
# at u_tile3/arr_st_valid at FF), so the column repairs hold to a wider
# margin than the tile.
set hold_margin 10.0 ;# ps
set column_slow_hold_aim 25.0 ;# ps at SS on the global route, for 20 ps on the routed wires

# HOLD CELLS
# A port buffer that becomes a hold cell delays every load of the port, so
# it may not take a port's setup below this at the tree stage. Routing took
# up to 17 ps from the tree stage's estimate of the column's worst port path.
set hold_cell_setup_floor 100.0 ;# ps

# TILE HOPS
set tile_hop_buffer HB4xp67_ASAP7_75t_L

# ROUTING
# The global router counts every track, and the detailed router could not
# fill the crossing of the lanes and the crossbar beside u_tile4 at that
# count. A 15% cut on every layer spreads the lanes before detailed routing.
set column_route_adjustment 0.15
set column_route_time_limit 3600 ;# seconds
# With the setup repair of the global route aiming at 0, one network port
# output kept +27.0 ps to the end of the flow and flat timing read +34.7 ps
# (run 034), against the 40 ps that flat timing must keep.
set column_setup_margin 50.0 ;# ps
set column_data_slew_limit 320.0 ;# ps at SS, the libraries' limit on data pins

# SCAN ENABLE TREE
set scan_en_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_en_trunk_distance 60.0 ;# um
set scan_en_group_buffer BUFx12f_ASAP7_75t_L
set scan_en_group_pins 80
# Each tile's branch is a hold cell, which keeps scan_en at the tiles' pins
# well behind the 40 ps at FF that revision 2 of the tile's shift budgets
# asks. Three buffers brought it to u_tile1 at 44.7 ps in release 1.6.
set scan_en_branch_buffer HB4xp67_ASAP7_75t_L
