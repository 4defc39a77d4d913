# PORTS
# Every port has half the period of its own domain's clock on either side.
set core_inputs [get_ports -filter "direction == input" {arr_* gather_* fill_* scan_in[0]}]
set core_outputs [get_ports -filter "direction == output" {arr_* gather_* fill_* scan_out[0]}]
set ring_inputs [get_ports {ring_in_* scan_in[1]}]
set ring_outputs [get_ports {ring_out_* scan_out[1]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
