# Against the figures of the revision case, the maxima and the SS input
# minimum cover their flat figures and must stay. The input minimum is broken
# at FF (44.7 ps) and the output minimum at SS (-25.4 ps), so each must move
# at that corner alone.

# ARRAY PORTS
set_input_delay {*}$core_clock -max 400 [get_ports -filter "direction == input" arr_*] ;# covers
set_input_delay {*}$core_clock -min 60 [get_ports -filter "direction == input" arr_*] ;# broken at FF
set_output_delay {*}$core_clock -max 50 [get_ports -filter "direction == output" arr_*] ;# covers
set_output_delay {*}$core_clock -min -20 [get_ports -filter "direction == output" arr_*] ;# broken at SS
