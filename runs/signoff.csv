name,figure,value
hibiscus_prc,bench_cycles,1517
hibiscus_prc,bench_latency_cycles,88
hibiscus_prc,bench_vector_interval_cycles,24
hibiscus_prc,bench_workload_end_ns,896.24
hibiscus_prc,bench_workload_start_ns,69.36
hibiscus_prc,cell_area_um2,11164
hibiscus_prc,core_area_um2,24746.3
hibiscus_prc,die_area_um2,26211.3
hibiscus_prc,excepted_endpoints,0
hibiscus_prc,exceptions,2
hibiscus_prc,hold_slack_ns,0.005157
hibiscus_prc,period_ns,0.68
hibiscus_prc,power_mw,102.701
hibiscus_prc,setup_slack_ns,0.00818
hibiscus_prc,synth_cells,67982
hibiscus_prc,timed_endpoints,47106
hibiscus_prc,wire_length_um,498152
hibiscus_prc-eco1,bench_cycles,1517
hibiscus_prc-eco1,bench_latency_cycles,88
hibiscus_prc-eco1,bench_vector_interval_cycles,24
hibiscus_prc-eco1,bench_workload_end_ns,896.24
hibiscus_prc-eco1,bench_workload_start_ns,69.36
hibiscus_prc-eco1,cell_area_um2,11370.4
hibiscus_prc-eco1,core_area_um2,24746.3
hibiscus_prc-eco1,die_area_um2,26211.3
hibiscus_prc-eco1,excepted_endpoints,0
hibiscus_prc-eco1,exceptions,2
hibiscus_prc-eco1,hold_slack_ns,0.006523
hibiscus_prc-eco1,period_ns,0.68
hibiscus_prc-eco1,power_mw,105.846
hibiscus_prc-eco1,setup_slack_ns,0.006304
hibiscus_prc-eco1,synth_cells,67261
hibiscus_prc-eco1,timed_endpoints,47098
hibiscus_prc-eco1,wire_length_um,511998
