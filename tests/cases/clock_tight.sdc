source [file join [file dirname [info script]] clock_case.sdc]
set_max_transition -clock_path 5 [get_clocks clk]
