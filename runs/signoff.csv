name,figure,value
tile,bench_bilateral_words_per_cycle,2.547
tile,bench_gather_local_cycles,4
tile,bench_gather_port_words_per_cycle,0.925
tile,bench_gather_remote_cycles,11
tile,bench_gather_requests_per_cycle,1.052
tile,bench_stream_words_per_cycle,3
tile,cell_area_um2,2880.22
tile,core_area_um2,9511.41
tile,die_area_um2,9973.19
tile,excepted_endpoints,2060
tile,exceptions,14
tile,hold_slack_ns,0.005402
tile,max_delays_ns,11.111
tile,period_ns,1.111
tile,power_mw,25.4768
tile,setup_slack_ns,0.222127
tile,synth_cells,13431
tile,timed_endpoints,17894
tile,wire_length_um,140829
