# laypnr's tree builder takes a slew and a skew bound of its own, and
# without the skew bound it spends skew on timing. Its repair_clock_tree
# then evens out the built tree to the same bounds, once the constraints are
# read again with propagated clocks.
proc clock_tree_build {args} {
  clock_tree_synthesis {*}$args -max_slew $::clock_sink_slew -max_skew $::clock_max_skew
}

proc clock_tree_even {} {
  repair_clock_tree -max_slew $::clock_sink_slew -max_skew $::clock_max_skew
}

# laypnr's hold repair also pads ends that meet the margin narrowly. At the
# tile's tree stage of run 021 that took 279 buffers where 101 mend every
# end that misses, most of the others on SRAM write data that met the
# margin, so the tile's tree stage pads only the ends that miss. The
# column's tree stage does not read this setting.
set hold_options {-hold_missed_only}
