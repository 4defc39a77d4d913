source [file join [file dirname [info script]] clock_case.sdc]
set_max_transition -clock_path 26 [all_clocks]
set_max_transition -data_path 5 [get_clocks clk]
