name,figure,value
hibiscus_prc,bench_cycles,1517
hibiscus_prc,bench_latency_cycles,88
hibiscus_prc,bench_vector_interval_cycles,24
hibiscus_prc,bench_workload_end_ns,896.24
hibiscus_prc,bench_workload_start_ns,69.36
hibiscus_prc,cell_area_um2,11581.8
hibiscus_prc,core_area_um2,25716.8
hibiscus_prc,die_area_um2,27209.8
hibiscus_prc,excepted_endpoints,0
hibiscus_prc,exceptions,2
hibiscus_prc,hold_slack_ns,0.006342
hibiscus_prc,period_ns,0.68
hibiscus_prc,power_mw,105.54
hibiscus_prc,setup_slack_ns,0.001877
hibiscus_prc,synth_cells,67834
hibiscus_prc,timed_endpoints,47098
hibiscus_prc,wire_length_um,502918
