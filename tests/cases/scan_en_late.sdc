source [file join [file dirname [info script]] scan_en_good.sdc]
# scan_en arrives 9.99 ns after the edge, past every setup time.
set_input_delay -clock clk -max 9990 [get_ports scan_en]
