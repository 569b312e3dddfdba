name,figure,value
lookup_pipe,bench_cycles,7045
lookup_pipe,bench_lookup_latency_cycles,9
lookup_pipe,bench_lookup_rate,1
lookup_pipe,cell_area_um2,4763.61
lookup_pipe,core_area_um2,30537.9
lookup_pipe,die_area_um2,31244.5
lookup_pipe,excepted_endpoints,0
lookup_pipe,exceptions,4
lookup_pipe,hold_slack_ns,-0.00126
lookup_pipe,period_ns,1
lookup_pipe,power_mw,84.7147
lookup_pipe,setup_slack_ns,-0.000612
lookup_pipe,synth_cells,22554
lookup_pipe,timed_endpoints,22822
lookup_pipe,wire_length_um,380813
