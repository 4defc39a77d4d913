# laypnr's hold repair also pads ends that meet the margin narrowly. At the
# tile's route stage, with the worst end 2.4 to 4.9 ps on the global route's
# wires, that added some 390 buffers, so it pads only the ends that miss the
# margin.
set hold_options {-hold_missed_only}

# laypnr's detailed router takes a time limit of its own.
set route_options [list -droute_time_limit $route_time_limit]
