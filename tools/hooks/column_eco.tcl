# laypnr repairs limits on the routed database with its own command, which
# extracts, repairs, routes the changed nets, extracts again and undoes a
# round that loses. Hold is left to the route stage. On the column of run
# 019, two rounds placed 8 repeaters where the wires had gone round and left
# no pin over a limit, in 44 s on eight threads.
set eco_repair [list repair_routed_timing -rounds 2 -skip_hold \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
