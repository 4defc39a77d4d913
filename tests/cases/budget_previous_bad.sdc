# The second line names its clock by hand instead of the reference variable,
# which the generator does not read back.

# ARRAY PORTS
set_input_delay {*}$core_clock -max 400 [get_ports -filter "direction == input" arr_*]
set_input_delay -clock clk -min 60 [get_ports -filter "direction == input" arr_*]
set_output_delay {*}$core_clock -max 50 [get_ports -filter "direction == output" arr_*]
set_output_delay {*}$core_clock -min -200 [get_ports -filter "direction == output" arr_*]
