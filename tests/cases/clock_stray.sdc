source [file join [file dirname [info script]] clock_case.sdc]
create_clock -name stray -period 1000 [get_ports data_in]
