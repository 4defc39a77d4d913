source [file join [file dirname [info script]] scan_en_good.sdc]
# Holding scan_en times none of its paths.
set_case_analysis 0 [get_ports scan_en]
