# CLOCKS
# scan_en changes between the tester's shift and capture edges, and the
# tester runs both clocks at 10 ns for shift and capture alike.
set core_period 10000
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# TEST CONTROLS
# Only scan_mode is held, at its test value, which bypasses the reset
# synchronizers. scan_en is left free, so that its paths to the scan flops
# and the clock gates' test enables are timed as data.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] column.sdc]

# PORTS
# Every port has half the period of its own domain's clock on either side, as
# in shift. scan_en is on clk, the clock of chains 0 to 15.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports -filter "direction == input" [concat {arr_* net_* scan_en} $core_scan_inputs]]
set core_outputs [get_ports -filter "direction == output" [concat {arr_* net_*} $core_scan_outputs]]
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_* scan_in[16]}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_* scan_out[16]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
