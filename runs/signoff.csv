name,figure,value
hibiscus_prc,bench_cycles,1517
hibiscus_prc,bench_latency_cycles,88
hibiscus_prc,bench_vector_interval_cycles,24
hibiscus_prc,bench_workload_end_ns,896.24
hibiscus_prc,bench_workload_start_ns,69.36
hibiscus_prc,cell_area_um2,11518.2
hibiscus_prc,core_area_um2,24746.3
hibiscus_prc,die_area_um2,26211.3
hibiscus_prc,excepted_endpoints,0
hibiscus_prc,exceptions,2
hibiscus_prc,hold_slack_ns,0.005875
hibiscus_prc,period_ns,0.68
hibiscus_prc,power_mw,102.365
hibiscus_prc,setup_slack_ns,0.062121
hibiscus_prc,synth_cells,68223
hibiscus_prc,timed_endpoints,49812
hibiscus_prc,wire_length_um,485894
hibiscus_prc_fast,beam_rate_msps,66.6667
hibiscus_prc_fast,bench_cycles,1517
hibiscus_prc_fast,bench_latency_cycles,88
hibiscus_prc_fast,bench_vector_interval_cycles,24
hibiscus_prc_fast,bench_workload_end_ns,825.068
hibiscus_prc_fast,bench_workload_start_ns,63.852
hibiscus_prc_fast,cell_area_um2,11518.2
hibiscus_prc_fast,core_area_um2,24746.3
hibiscus_prc_fast,die_area_um2,26211.3
hibiscus_prc_fast,excepted_endpoints,0
hibiscus_prc_fast,exceptions,2
hibiscus_prc_fast,hold_slack_ns,0.005875
hibiscus_prc_fast,period_ns,0.625
hibiscus_prc_fast,power_mw,107.129
hibiscus_prc_fast,setup_slack_ns,0.007121
hibiscus_prc_fast,synth_cells,68223
hibiscus_prc_fast,timed_endpoints,49812
hibiscus_prc_fast,wire_length_um,485894
