name,figure,value
connection_table,bench_cycles,7255
connection_table,bench_insert_rate_blocking,0.285
connection_table,bench_insert_rate_distinct_four,0.571
connection_table,bench_insert_rate_distinct_pipe0,0.142
connection_table,bench_insert_rate_distinct_pipe1,0.143
connection_table,bench_insert_rate_distinct_pipe2,0.143
connection_table,bench_insert_rate_distinct_pipe3,0.143
connection_table,bench_insert_rate_malformed_four,1
connection_table,bench_insert_rate_malformed_pipe0,0.307
connection_table,bench_insert_rate_malformed_pipe1,0.364
connection_table,bench_insert_rate_malformed_pipe2,0.444
connection_table,bench_insert_rate_malformed_pipe3,0.572
connection_table,bench_insert_rate_merged_four,1
connection_table,bench_insert_rate_merged_pipe0,0.307
connection_table,bench_insert_rate_merged_pipe1,0.364
connection_table,bench_insert_rate_merged_pipe2,0.444
connection_table,bench_insert_rate_merged_pipe3,0.572
connection_table,bench_learn_beat_rate,1
connection_table,bench_lookup_latency_cycles,9
connection_table,bench_lookup_rate,1
connection_table,cell_area_um2,5290.62
connection_table,core_area_um2,197524
connection_table,die_area_um2,199613
connection_table,excepted_endpoints,372
connection_table,exceptions,18
connection_table,hold_slack_ns,0.009656
connection_table,max_delays_ns,11
connection_table,period_ns,1
connection_table,power_mw,462.696
connection_table,setup_slack_ns,0.017129
connection_table,synth_cells,22502
connection_table,timed_endpoints,37192
connection_table,wire_length_um,776347
lookup_pipe,bench_cycles,7255
lookup_pipe,bench_insert_rate_blocking,0.285
lookup_pipe,bench_insert_rate_distinct_four,0.571
lookup_pipe,bench_insert_rate_distinct_pipe0,0.142
lookup_pipe,bench_insert_rate_distinct_pipe1,0.143
lookup_pipe,bench_insert_rate_distinct_pipe2,0.143
lookup_pipe,bench_insert_rate_distinct_pipe3,0.143
lookup_pipe,bench_insert_rate_malformed_four,1
lookup_pipe,bench_insert_rate_malformed_pipe0,0.307
lookup_pipe,bench_insert_rate_malformed_pipe1,0.364
lookup_pipe,bench_insert_rate_malformed_pipe2,0.444
lookup_pipe,bench_insert_rate_malformed_pipe3,0.572
lookup_pipe,bench_insert_rate_merged_four,1
lookup_pipe,bench_insert_rate_merged_pipe0,0.307
lookup_pipe,bench_insert_rate_merged_pipe1,0.364
lookup_pipe,bench_insert_rate_merged_pipe2,0.444
lookup_pipe,bench_insert_rate_merged_pipe3,0.572
lookup_pipe,bench_lookup_latency_cycles,9
lookup_pipe,bench_lookup_rate,1
lookup_pipe,cell_area_um2,4683.94
lookup_pipe,core_area_um2,30537.9
lookup_pipe,die_area_um2,31244.5
lookup_pipe,excepted_endpoints,0
lookup_pipe,exceptions,4
lookup_pipe,hold_slack_ns,0.010983
lookup_pipe,period_ns,1
lookup_pipe,power_mw,86.7619
lookup_pipe,setup_slack_ns,0.01871
lookup_pipe,synth_cells,22554
lookup_pipe,timed_endpoints,23124
lookup_pipe,wire_length_um,382001
