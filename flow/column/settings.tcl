# FLOORPLAN
set tile_count 8
set spine_width 23.040 ;# wider than the channels, for the crossbar beside tiles 3 and 4
set channel_height 11.520
set end_channel_height 5.760
set east_strip_width 4.032
set tile_halo 1.000
set column_min_row_width 2.0 ;# the spine and the east strip are narrow

# CLOCK TREE
# Trunk buffers stand at most 60 um apart. Unbuffered, the trunk's long nets
# gave 95 ps of slew at trunk buffer inputs at the typical corner.
set clock_buffer_distance 60.0

# ROUTING
set column_route_time_limit 3600 ;# seconds
