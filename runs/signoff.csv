name,figure,value
alnus_agg,bench_header_latency_cycles,7
alnus_agg,bench_idle_end_ns,5711.4
alnus_agg,bench_idle_start_ns,1947.4
alnus_agg,bench_rx_line_pct,100
alnus_agg,bench_tx_even_nodes_pct,100
alnus_agg,bench_tx_line_pct,93.8
alnus_agg,bench_tx_one_node_pct,100
alnus_agg,bench_workload_end_ns,9053.8
alnus_agg,bench_workload_start_ns,1525.8
alnus_agg,cell_area_um2,15369.3
alnus_agg,core_area_um2,54886.1
alnus_agg,die_area_um2,57153.6
alnus_agg,excepted_endpoints,3523
alnus_agg,exceptions,13
alnus_agg,hold_slack_ns,-0.039504
alnus_agg,max_delays_ns,1.882
alnus_agg,period_ns,0.941
alnus_agg,power_mw,144.171
alnus_agg,setup_slack_ns,-0.006657
alnus_agg,synth_cells,61257
alnus_agg,timed_endpoints,97222
alnus_agg,wire_length_um,848582
