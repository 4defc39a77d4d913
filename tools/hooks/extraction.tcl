# laypnr's -for_timing hands the extracted wires to the timer without a list
# of couplings, and a fault of the layout only warns. The route, ECO and view
# stages time on that. The final stage and the hand-off views write SPEF, so
# they extract without it.
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}
