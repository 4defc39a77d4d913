# The address generator of the current RTL, with scan_en tied low, for its
# proof against an earlier release's RTL.
foreach lib $::env(EQUIV_LIBS) { read_liberty $lib }
set_dont_use $::env(EQUIV_DONT_USE)
read_rtl -top address_generator_functional {*}$::env(EQUIV_SOURCES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -effort 2
write_netlist $::env(EQUIV_NETLIST)
