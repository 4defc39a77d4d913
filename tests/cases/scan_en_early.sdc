source [file join [file dirname [info script]] scan_en_good.sdc]
# scan_en changes 500 ps before the edge, inside every hold window.
set_input_delay -clock clk -min -500 [get_ports scan_en]
