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
