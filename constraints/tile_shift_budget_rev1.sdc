# PORTS
# Every port has half the period of its own domain's clock on either side.
# Chains 0 to 15 and scan_en run on clk, and chain 16 on ring_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports -filter "direction == input" [concat {arr_* gather_* fill_* scan_en} $core_scan_inputs]]
set core_outputs [get_ports -filter "direction == output" [concat {arr_* gather_* fill_*} $core_scan_outputs]]
set ring_inputs [get_ports {ring_in_* scan_in[16]}]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
