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
