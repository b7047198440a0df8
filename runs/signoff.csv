name,figure,value
merino_slice,bench_latency_cycles,22
merino_slice,bench_lookup_slots_pct,100
merino_slice,bench_workload_end_ns,6458.8
merino_slice,bench_workload_start_ns,2298.8
merino_slice,cell_area_um2,1417.06
merino_slice,core_area_um2,18639.7
merino_slice,die_area_um2,18639.7
merino_slice,excepted_endpoints,0
merino_slice,exceptions,2
merino_slice,hold_slack_ns,0.007004
merino_slice,period_ns,1.04
merino_slice,power_mw,72.3382
merino_slice,setup_slack_ns,0.084688
merino_slice,synth_cells,6811
merino_slice,timed_endpoints,10476
merino_slice,wire_length_um,141062
