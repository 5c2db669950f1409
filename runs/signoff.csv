name,figure,value
hibiscus_prc,bench_cycles,1517
hibiscus_prc,bench_latency_cycles,88
hibiscus_prc,bench_vector_interval_cycles,24
hibiscus_prc,bench_workload_end_ns,896.24
hibiscus_prc,bench_workload_start_ns,69.36
hibiscus_prc,cell_area_um2,11391.5
hibiscus_prc,core_area_um2,24746.3
hibiscus_prc,die_area_um2,26211.3
hibiscus_prc,excepted_endpoints,0
hibiscus_prc,exceptions,2
hibiscus_prc,hold_slack_ns,0.002512
hibiscus_prc,period_ns,0.68
hibiscus_prc,power_mw,102.078
hibiscus_prc,setup_slack_ns,0.061691
hibiscus_prc,synth_cells,68504
hibiscus_prc,timed_endpoints,49476
hibiscus_prc,wire_length_um,496132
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
hibiscus_prc-eco2,bench_cycles,1517
hibiscus_prc-eco2,bench_latency_cycles,88
hibiscus_prc-eco2,bench_vector_interval_cycles,24
hibiscus_prc-eco2,bench_workload_end_ns,896.24
hibiscus_prc-eco2,bench_workload_start_ns,69.36
hibiscus_prc-eco2,cell_area_um2,11391.5
hibiscus_prc-eco2,core_area_um2,24746.3
hibiscus_prc-eco2,die_area_um2,26211.3
hibiscus_prc-eco2,excepted_endpoints,0
hibiscus_prc-eco2,exceptions,2
hibiscus_prc-eco2,hold_slack_ns,0.003573
hibiscus_prc-eco2,period_ns,0.68
hibiscus_prc-eco2,power_mw,101.953
hibiscus_prc-eco2,setup_slack_ns,0.057911
hibiscus_prc-eco2,synth_cells,67653
hibiscus_prc-eco2,timed_endpoints,49492
hibiscus_prc-eco2,wire_length_um,497110
hibiscus_prc_fast,beam_rate_msps,66.6667
hibiscus_prc_fast,bench_cycles,1517
hibiscus_prc_fast,bench_latency_cycles,88
hibiscus_prc_fast,bench_vector_interval_cycles,24
hibiscus_prc_fast,bench_workload_end_ns,825.068
hibiscus_prc_fast,bench_workload_start_ns,63.852
hibiscus_prc_fast,cell_area_um2,11391.5
hibiscus_prc_fast,core_area_um2,24746.3
hibiscus_prc_fast,die_area_um2,26211.3
hibiscus_prc_fast,excepted_endpoints,0
hibiscus_prc_fast,exceptions,2
hibiscus_prc_fast,hold_slack_ns,0.002512
hibiscus_prc_fast,period_ns,0.625
hibiscus_prc_fast,power_mw,106.817
hibiscus_prc_fast,setup_slack_ns,0.006691
hibiscus_prc_fast,synth_cells,68504
hibiscus_prc_fast,timed_endpoints,49476
hibiscus_prc_fast,wire_length_um,496132
hibiscus_prc_fast-eco2,beam_rate_msps,66.6667
hibiscus_prc_fast-eco2,bench_cycles,1517
hibiscus_prc_fast-eco2,bench_latency_cycles,88
hibiscus_prc_fast-eco2,bench_vector_interval_cycles,24
hibiscus_prc_fast-eco2,bench_workload_end_ns,825.068
hibiscus_prc_fast-eco2,bench_workload_start_ns,63.852
hibiscus_prc_fast-eco2,cell_area_um2,11391.5
hibiscus_prc_fast-eco2,core_area_um2,24746.3
hibiscus_prc_fast-eco2,die_area_um2,26211.3
hibiscus_prc_fast-eco2,excepted_endpoints,0
hibiscus_prc_fast-eco2,exceptions,2
hibiscus_prc_fast-eco2,hold_slack_ns,0.003573
hibiscus_prc_fast-eco2,period_ns,0.625
hibiscus_prc_fast-eco2,power_mw,106.681
hibiscus_prc_fast-eco2,setup_slack_ns,0.002911
hibiscus_prc_fast-eco2,synth_cells,67653
hibiscus_prc_fast-eco2,timed_endpoints,49492
hibiscus_prc_fast-eco2,wire_length_um,497110
