# CLOCKS
set core_period 1111
set ring_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# TEST CONTROLS
# Functional mode holds scan_en and scan_mode low, which keeps the reset
# synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] column.sdc]

# TILE RESET PINS
# Synthesis builds the scan bypass of each tile's reset synchronizers with a
# redundant term that still joins rst_n when scan_mode is 0, so the tile's
# view has arcs from rst_n to four array outputs that no edge of rst_n can
# use in func. They are disabled. The view's setup checks on rst_n and
# ring_rst_n come from the same term and are kept, which bounds the wires to
# the tile's reset pins tighter than the core period of the reset ports.
set tiles [get_cells {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}]
foreach output {arr_tile_ready arr_ld0_valid arr_ld1_valid arr_st_credit} {
  set_disable_timing -from rst_n -to $output $tiles
}

# ARRAY PORTS
set_input_delay {*}$core_clock -max 390 [get_ports -filter "direction == input" arr_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" arr_*]
set_output_delay {*}$core_clock -max 390 [get_ports -filter "direction == output" arr_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" arr_*]

# NETWORK PORT
set_input_delay {*}$core_clock -max 560 [get_ports -filter "direction == input" net_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" net_*]
set_output_delay {*}$core_clock -max 560 [get_ports -filter "direction == output" net_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" net_*]

# RING PORTS
set_input_delay {*}$ring_clock -max 2200 [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set_output_delay {*}$ring_clock -max 2200 [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" {ring_in_* ring_out_*}]

# The ring master's ready is gated by the synchronized ring reset. Synthesis
# builds the synchronizer's scan bypass with a redundant term on ring_rst_n,
# which no edge of the reset passes while scan_mode is 0, so the bound on
# ring_rst_n does not reach ring_in_ready. Its path from the aligned reset
# register stays timed.
set_false_path -from [get_ports ring_rst_n] -to [get_ports ring_in_ready]

# SCAN PORTS
# Chain 0 runs on clk and chain 1 on ring_clk. Each scan port has half the
# period of its chain's clock on either side.
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[1]}]
