source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SOFT BLOCKAGES
# A soft blockage serves global placement alone, and a DEF reader refuses one
# that is partial as well, so they go before the final database is written.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# FILL
# Plain fillers only: decap cells placed after routing can break the spacing
# to the wires above them.
filler_placement $fill_cells
global_connect
check_placement

# ROW COVERAGE
# Every site of every row must hold a cell, so that no well is left open.
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set open_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered [$box xMin]
  set pieces {}
  if {[dict exists $spans [$box yMin]]} {
    set pieces [lsort -integer -index 0 [dict get $spans [$box yMin]]]
  }
  foreach piece $pieces {
    lassign $piece low high
    if {$high <= $covered || $low >= [$box xMax]} { continue }
    if {$low > $covered} {
      incr open_sites [expr {($low - $covered) / [$row getSpacing]}]
    }
    set covered [expr {max($covered, $high)}]
  }
  if {$covered < [$box xMax]} {
    incr open_sites [expr {([$box xMax] - $covered) / [$row getSpacing]}]
  }
}
puts "fill: $open_sites sites left open in [llength [$block getRows]] rows"
if {$open_sites > 0} {
  error "fill: $open_sites sites left open"
}

# The database and the DEF are written before extraction, which would drop
# the router's patches.
set out $::env(OUT_DIR)
set name 8_final
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
write_sdc $out/$name.sdc

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$name.spef
read_spef $out/$name.spef
set report $out/${name}_timing.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "final: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
