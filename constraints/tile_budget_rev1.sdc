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
# Chains 0 to 15 run on clk and chain 16 on ring_clk. Each scan port has half
# the period of its chain's clock on either side.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]
