name,figure,value
phobos_ll,bench_idle_end_ns,3216
phobos_ll,bench_idle_start_ns,1262
phobos_ll,bench_replay_latency_cycles,11
phobos_ll,bench_rx_flits_per_cycle,4
phobos_ll,bench_rx_latency_cycles,8
phobos_ll,bench_tx_flits_per_cycle,4
phobos_ll,bench_workload_end_ns,2930
phobos_ll,bench_workload_start_ns,797
phobos_ll,cell_area_um2,9373.61
phobos_ll,core_area_um2,28637.5
phobos_ll,die_area_um2,30139.8
phobos_ll,excepted_endpoints,174
phobos_ll,exceptions,18
phobos_ll,hold_slack_ns,0.007269
phobos_ll,max_delays_ns,0.8888
phobos_ll,period_ns,0.8888
phobos_ll,power_mw,161.826
phobos_ll,setup_slack_ns,0.005375
phobos_ll,synth_cells,50180
phobos_ll,timed_endpoints,41800
phobos_ll,wire_length_um,638481
