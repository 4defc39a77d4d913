# Against the figures of the revision case, the input maximum and the output
# minimum are wider than a new derivation gives and must be kept, while the
# input minimum and the output maximum are narrower and must be replaced.

# ARRAY PORTS
set_input_delay {*}$core_clock -max 400 [get_ports -filter "direction == input" arr_*] ;# wider
set_input_delay {*}$core_clock -min 60 [get_ports -filter "direction == input" arr_*] ;# narrower
set_output_delay {*}$core_clock -max 50 [get_ports -filter "direction == output" arr_*] ;# narrower
set_output_delay {*}$core_clock -min -200 [get_ports -filter "direction == output" arr_*] ;# wider
