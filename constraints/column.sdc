# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The kit limits clock slew to 60 ps at the typical corner, but an SDC
# limit binds at every corner. Slew on our trees grows by at least 1.16
# from typical to SS, so 65 ps at SS keeps every tree pin at 56 ps or
# less at the typical corner.
set_max_transition -clock_path 65 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
if {![info exists ::skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CLOCK REFERENCES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# RESETS
# rst_n and ring_rst_n assert asynchronously and are released through the
# reset synchronizers of the column and of each tile. One core period bounds
# their wires, and hold has no meaning for an asynchronous pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The first stage of each two-flop synchronizer of the ring master's crossing
# samples a bit of the other clock. Its path is bounded by one core period
# whatever the clocks' phase, and it has no hold check. The tiles' own
# crossings lie inside their timing views.
set sync_inputs [get_pins {*u_request_sync.stage[0]*/D *u_acknowledge_sync.stage[0]*/D *u_core_seen.stage[0]*/D}]
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The held command crosses to clk and the held response to ring_clk. Each word
# is stable while its request or acknowledge is high and is captured only
# after that bit has passed the synchronizer, so it gets the same bound and
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_cells *u_source.held_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells *u_source.held_*] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_cells *u_target.response_held*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells *u_target.response_held*] -to [get_clocks ring_clk]
