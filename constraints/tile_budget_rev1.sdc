# ARRAY PORTS, BUDGET REVISION 1
set_input_delay {*}$core_clock -max 460 [get_ports -filter "direction == input" arr_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" arr_*]
set_output_delay {*}$core_clock -max 460 [get_ports -filter "direction == output" arr_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" arr_*]

# GATHER AND FILL PORTS, BUDGET REVISION 1
set_input_delay {*}$core_clock -max 600 [get_ports -filter "direction == input" {gather_* fill_*}]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" {gather_* fill_*}]
set_output_delay {*}$core_clock -max 700 [get_ports -filter "direction == output" {gather_* fill_*}]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" {gather_* fill_*}]

# RING PORTS, BUDGET REVISION 1
set_input_delay {*}$ring_clock -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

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
