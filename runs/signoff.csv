name,figure,value
tile,bench_bilateral_words_per_cycle,2.547
tile,bench_gather_local_cycles,4
tile,bench_gather_port_words_per_cycle,0.925
tile,bench_gather_remote_cycles,11
tile,bench_gather_requests_per_cycle,1.052
tile,bench_stream_words_per_cycle,3
tile,cell_area_um2,2890
tile,core_area_um2,9566.23
tile,die_area_um2,10032.9
tile,excepted_endpoints,3182
tile,exceptions,14
tile,hold_slack_ns,0.000631
tile,max_delays_ns,11.111
tile,period_ns,1.111
tile,power_mw,25.4321
tile,setup_slack_ns,0.23419
tile,synth_cells,13578
tile,timed_endpoints,17900
tile,wire_length_um,142181
