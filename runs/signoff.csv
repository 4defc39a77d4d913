name,figure,value
column,bench_bilateral_words_per_cycle,2.547
column,bench_gather_local_cycles,4
column,bench_gather_port_words_per_cycle,0.925
column,bench_gather_remote_cycles,11
column,bench_gather_requests_per_cycle,1.052
column,bench_stream_words_per_cycle,3
column,cell_area_um2,3412.11
column,core_area_um2,100730
column,die_area_um2,102983
column,excepted_endpoints,1430
column,exceptions,12
column,hold_slack_ns,0.008822
column,max_delays_ns,11.111
column,period_ns,1.111
column,power_mw,195.263
column,setup_slack_ns,0.119256
column,synth_cells,12612
column,timed_endpoints,21030
column,wire_length_um,669013
tile,bench_bilateral_words_per_cycle,2.547
tile,bench_gather_local_cycles,4
tile,bench_gather_port_words_per_cycle,0.925
tile,bench_gather_remote_cycles,11
tile,bench_gather_requests_per_cycle,1.052
tile,bench_stream_words_per_cycle,3
tile,cell_area_um2,2493.3
tile,core_area_um2,9511.41
tile,die_area_um2,9973.19
tile,excepted_endpoints,2046
tile,exceptions,14
tile,hold_slack_ns,0.002216
tile,max_delays_ns,11.111
tile,period_ns,1.111
tile,power_mw,23.5823
tile,setup_slack_ns,0.040456
tile,synth_cells,12241
tile,timed_endpoints,18040
tile,wire_length_um,136152
