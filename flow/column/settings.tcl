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

# TILE CLOCKS
# The routed column of run 029 came out about 5 ps later against its tiles
# than the tree's estimate, so aiming at 10 ps puts it near the 16.6 ps of
# run 022, from which revision 2 of the budgets was derived.
set tile_clock_offset 10.0 ;# ps at SS, the tiles' reference registers ahead of the column's registers
set tile_clock_tolerance 4.0 ;# ps

# TILE HOPS
set tile_hop_buffer HB4xp67_ASAP7_75t_L

# ROUTING
# The global router counts every track, and the detailed router could not
# fill the crossing of the lanes and the crossbar beside u_tile4 at that
# count. A 15% cut on every layer spreads the lanes before detailed routing.
set column_route_adjustment 0.15
set column_route_time_limit 3600 ;# seconds
