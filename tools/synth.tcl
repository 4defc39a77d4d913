# Every input comes from tools/tools.mk through the environment, so one
# script serves both levels.
proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $::env(SYNTH_REPORTS)

# LIBRARIES
# The first library sets the time unit (ps); the SRAM view is in ns, so it
# comes last.
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [env_list SYNTH_DONT_USE]
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set rtl_options [list -top $top]
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[env_list SYNTH_SOURCES]

# REGISTERS
# Registers keep their names and values as written, so the RTL check of the
# sign-off can pair them, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set sdc_options {}
foreach folder [env_list SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# CLOCK GATES
# Registers that share an enable over at least SYNTH_GATE_BITS bits get a
# clock gate in place of their hold multiplexers. The gate's test enable is
# tied low here and joined to scan_en by the scan stage.
if {[env_list SYNTH_CLOCK_GATE] ne ""} {
  set gate_options [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_GATE_BITS)]
  if {[env_list SYNTH_GATE_EXCEPT] ne ""} {
    lappend gate_options -except [env_list SYNTH_GATE_EXCEPT]
  }
  set_clock_gating {*}$gate_options
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_checks.txt
