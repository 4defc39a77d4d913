# laypnr buffers nets that run over a hardened block for sharper edges, which
# no limit of the sign-off asks for. Over the column's tiles that took 16,309
# buffers at the global route (RSZ-9972 on 11,172 nets), so those cures are
# turned off. Slew, capacitance and fanout limits are still repaired.
set_signoff_parts -noise_cures 0

# laypnr's hold repair also pads ends that meet the margin narrowly. At the
# column's route stage that added some 2,000 buffers beside the crossbar, so
# it pads only the ends that miss the margin.
set hold_options {-hold_missed_only}

# laypnr's detailed router takes a time limit of its own.
set route_options [list -droute_time_limit $column_route_time_limit]
