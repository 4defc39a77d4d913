source [file join [file dirname [info script]] scan_en_good.sdc]
set_false_path -hold -to [get_pins third/SE]
