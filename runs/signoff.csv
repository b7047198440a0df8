name,figure,value
merino_slice,bench_latency_cycles,22
merino_slice,bench_lookup_slots_pct,100
merino_slice,bench_workload_end_ns,6458.8
merino_slice,bench_workload_start_ns,2298.8
merino_slice,cell_area_um2,1426.07
merino_slice,core_area_um2,18579.5
merino_slice,die_area_um2,18639.7
merino_slice,excepted_endpoints,0
merino_slice,exceptions,2
merino_slice,hold_slack_ns,0.009152
merino_slice,period_ns,1.04
merino_slice,power_mw,72.3621
merino_slice,setup_slack_ns,0.097738
merino_slice,synth_cells,6811
merino_slice,timed_endpoints,10476
merino_slice,wire_length_um,142013
merino_slice-blackhole,bench_latency_cycles,22
merino_slice-blackhole,bench_lookup_slots_pct,100
merino_slice-blackhole,bench_workload_end_ns,6458.8
merino_slice-blackhole,bench_workload_start_ns,2298.8
merino_slice-blackhole,cell_area_um2,1438.42
merino_slice-blackhole,core_area_um2,18579.5
merino_slice-blackhole,die_area_um2,18639.7
merino_slice-blackhole,excepted_endpoints,0
merino_slice-blackhole,exceptions,2
merino_slice-blackhole,hold_slack_ns,0.009152
merino_slice-blackhole,period_ns,1.04
merino_slice-blackhole,power_mw,72.3904
merino_slice-blackhole,setup_slack_ns,0.097737
merino_slice-blackhole,synth_cells,6879
merino_slice-blackhole,timed_endpoints,10476
merino_slice-blackhole,wire_length_um,142496
merino_slice-blackhole-eco,bench_latency_cycles,22
merino_slice-blackhole-eco,bench_lookup_slots_pct,100
merino_slice-blackhole-eco,bench_workload_end_ns,6210.4
merino_slice-blackhole-eco,bench_workload_start_ns,2210.4
merino_slice-blackhole-eco,cell_area_um2,1438.42
merino_slice-blackhole-eco,core_area_um2,18579.5
merino_slice-blackhole-eco,die_area_um2,18639.7
merino_slice-blackhole-eco,excepted_endpoints,0
merino_slice-blackhole-eco,exceptions,2
merino_slice-blackhole-eco,hold_slack_ns,0.009152
merino_slice-blackhole-eco,period_ns,1
merino_slice-blackhole-eco,power_mw,73.7838
merino_slice-blackhole-eco,setup_slack_ns,0.068901
merino_slice-blackhole-eco,synth_cells,6879
merino_slice-blackhole-eco,timed_endpoints,10476
merino_slice-blackhole-eco,wire_length_um,142496
merino_slice-blackhole-grade,bench_latency_cycles,22
merino_slice-blackhole-grade,bench_lookup_slots_pct,100
merino_slice-blackhole-grade,bench_workload_end_ns,5403
merino_slice-blackhole-grade,bench_workload_start_ns,1923
merino_slice-blackhole-grade,cell_area_um2,1438.45
merino_slice-blackhole-grade,core_area_um2,18579.5
merino_slice-blackhole-grade,die_area_um2,18639.7
merino_slice-blackhole-grade,excepted_endpoints,0
merino_slice-blackhole-grade,exceptions,2
merino_slice-blackhole-grade,hold_slack_ns,0.009159
merino_slice-blackhole-grade,period_ns,0.87
merino_slice-blackhole-grade,power_mw,79.1993
merino_slice-blackhole-grade,setup_slack_ns,0.01078
merino_slice-blackhole-grade,synth_cells,6879
merino_slice-blackhole-grade,timed_endpoints,10476
merino_slice-blackhole-grade,wire_length_um,142514
merino_slice-eco,bench_latency_cycles,22
merino_slice-eco,bench_lookup_slots_pct,100
merino_slice-eco,bench_workload_end_ns,6210.4
merino_slice-eco,bench_workload_start_ns,2210.4
merino_slice-eco,cell_area_um2,1426.07
merino_slice-eco,core_area_um2,18579.5
merino_slice-eco,die_area_um2,18639.7
merino_slice-eco,excepted_endpoints,0
merino_slice-eco,exceptions,2
merino_slice-eco,hold_slack_ns,0.009152
merino_slice-eco,period_ns,1
merino_slice-eco,power_mw,73.7545
merino_slice-eco,setup_slack_ns,0.077738
merino_slice-eco,synth_cells,6811
merino_slice-eco,timed_endpoints,10476
merino_slice-eco,wire_length_um,142013
merino_slice-grade,bench_latency_cycles,22
merino_slice-grade,bench_lookup_slots_pct,100
merino_slice-grade,bench_workload_end_ns,5403
merino_slice-grade,bench_workload_start_ns,1923
merino_slice-grade,cell_area_um2,1426.08
merino_slice-grade,core_area_um2,18579.5
merino_slice-grade,die_area_um2,18639.7
merino_slice-grade,excepted_endpoints,0
merino_slice-grade,exceptions,2
merino_slice-grade,hold_slack_ns,0.009159
merino_slice-grade,period_ns,0.87
merino_slice-grade,power_mw,79.1649
merino_slice-grade,setup_slack_ns,0.010686
merino_slice-grade,synth_cells,6811
merino_slice-grade,timed_endpoints,10476
merino_slice-grade,wire_length_um,142031
merino_slice-reason,bench_latency_cycles,22
merino_slice-reason,bench_lookup_slots_pct,100
merino_slice-reason,bench_workload_end_ns,6458.8
merino_slice-reason,bench_workload_start_ns,2298.8
merino_slice-reason,cell_area_um2,1460.55
merino_slice-reason,core_area_um2,18579.5
merino_slice-reason,die_area_um2,18639.7
merino_slice-reason,excepted_endpoints,0
merino_slice-reason,exceptions,2
merino_slice-reason,hold_slack_ns,0.009152
merino_slice-reason,period_ns,1.04
merino_slice-reason,power_mw,72.3928
merino_slice-reason,setup_slack_ns,0.097735
merino_slice-reason,synth_cells,6852
merino_slice-reason,timed_endpoints,10476
merino_slice-reason,wire_length_um,142569
merino_slice-reason-eco,bench_latency_cycles,22
merino_slice-reason-eco,bench_lookup_slots_pct,100
merino_slice-reason-eco,bench_workload_end_ns,6210.4
merino_slice-reason-eco,bench_workload_start_ns,2210.4
merino_slice-reason-eco,cell_area_um2,1460.55
merino_slice-reason-eco,core_area_um2,18579.5
merino_slice-reason-eco,die_area_um2,18639.7
merino_slice-reason-eco,excepted_endpoints,0
merino_slice-reason-eco,exceptions,2
merino_slice-reason-eco,hold_slack_ns,0.009152
merino_slice-reason-eco,period_ns,1
merino_slice-reason-eco,power_mw,73.7864
merino_slice-reason-eco,setup_slack_ns,0.068894
merino_slice-reason-eco,synth_cells,6852
merino_slice-reason-eco,timed_endpoints,10476
merino_slice-reason-eco,wire_length_um,142569
merino_slice-reason-grade,bench_latency_cycles,22
merino_slice-reason-grade,bench_lookup_slots_pct,100
merino_slice-reason-grade,bench_workload_end_ns,5403
merino_slice-reason-grade,bench_workload_start_ns,1923
merino_slice-reason-grade,cell_area_um2,1460.58
merino_slice-reason-grade,core_area_um2,18579.5
merino_slice-reason-grade,die_area_um2,18639.7
merino_slice-reason-grade,excepted_endpoints,0
merino_slice-reason-grade,exceptions,2
merino_slice-reason-grade,hold_slack_ns,0.009159
merino_slice-reason-grade,period_ns,0.87
merino_slice-reason-grade,power_mw,79.2022
merino_slice-reason-grade,setup_slack_ns,0.01078
merino_slice-reason-grade,synth_cells,6852
merino_slice-reason-grade,timed_endpoints,10476
merino_slice-reason-grade,wire_length_um,142587
merino_slice-spare,bench_latency_cycles,22
merino_slice-spare,bench_lookup_slots_pct,100
merino_slice-spare,bench_workload_end_ns,6458.8
merino_slice-spare,bench_workload_start_ns,2298.8
merino_slice-spare,cell_area_um2,1460.55
merino_slice-spare,core_area_um2,18579.5
merino_slice-spare,die_area_um2,18639.7
merino_slice-spare,excepted_endpoints,0
merino_slice-spare,exceptions,2
merino_slice-spare,hold_slack_ns,0.009152
merino_slice-spare,period_ns,1.04
merino_slice-spare,power_mw,72.3904
merino_slice-spare,setup_slack_ns,0.097735
merino_slice-spare,synth_cells,6879
merino_slice-spare,timed_endpoints,10476
merino_slice-spare,wire_length_um,142559
merino_slice-spare-eco,bench_latency_cycles,22
merino_slice-spare-eco,bench_lookup_slots_pct,100
merino_slice-spare-eco,bench_workload_end_ns,6210.4
merino_slice-spare-eco,bench_workload_start_ns,2210.4
merino_slice-spare-eco,cell_area_um2,1460.55
merino_slice-spare-eco,core_area_um2,18579.5
merino_slice-spare-eco,die_area_um2,18639.7
merino_slice-spare-eco,excepted_endpoints,0
merino_slice-spare-eco,exceptions,2
merino_slice-spare-eco,hold_slack_ns,0.009152
merino_slice-spare-eco,period_ns,1
merino_slice-spare-eco,power_mw,73.7839
merino_slice-spare-eco,setup_slack_ns,0.068894
merino_slice-spare-eco,synth_cells,6879
merino_slice-spare-eco,timed_endpoints,10476
merino_slice-spare-eco,wire_length_um,142559
merino_slice-spare-grade,bench_latency_cycles,22
merino_slice-spare-grade,bench_lookup_slots_pct,100
merino_slice-spare-grade,bench_workload_end_ns,5403
merino_slice-spare-grade,bench_workload_start_ns,1923
merino_slice-spare-grade,cell_area_um2,1460.58
merino_slice-spare-grade,core_area_um2,18579.5
merino_slice-spare-grade,die_area_um2,18639.7
merino_slice-spare-grade,excepted_endpoints,0
merino_slice-spare-grade,exceptions,2
merino_slice-spare-grade,hold_slack_ns,0.009159
merino_slice-spare-grade,period_ns,0.87
merino_slice-spare-grade,power_mw,79.1994
merino_slice-spare-grade,setup_slack_ns,0.01078
merino_slice-spare-grade,synth_cells,6879
merino_slice-spare-grade,timed_endpoints,10476
merino_slice-spare-grade,wire_length_um,142577
merino_slice_compact,bench_latency_cycles,22
merino_slice_compact,bench_lookup_slots_pct,100
merino_slice_compact,bench_workload_end_ns,6458.8
merino_slice_compact,bench_workload_start_ns,2298.8
merino_slice_compact,cell_area_um2,1452.97
merino_slice_compact,core_area_um2,16687.3
merino_slice_compact,die_area_um2,16741.3
merino_slice_compact,excepted_endpoints,0
merino_slice_compact,exceptions,2
merino_slice_compact,hold_slack_ns,0.009096
merino_slice_compact,period_ns,1.04
merino_slice_compact,power_mw,72.3261
merino_slice_compact,setup_slack_ns,0.115606
merino_slice_compact,synth_cells,6852
merino_slice_compact,timed_endpoints,10476
merino_slice_compact,wire_length_um,130639
merino_slice_compact_eco,bench_latency_cycles,22
merino_slice_compact_eco,bench_lookup_slots_pct,100
merino_slice_compact_eco,bench_workload_end_ns,6210.4
merino_slice_compact_eco,bench_workload_start_ns,2210.4
merino_slice_compact_eco,cell_area_um2,1452.97
merino_slice_compact_eco,core_area_um2,16687.3
merino_slice_compact_eco,die_area_um2,16741.3
merino_slice_compact_eco,excepted_endpoints,0
merino_slice_compact_eco,exceptions,2
merino_slice_compact_eco,hold_slack_ns,0.009096
merino_slice_compact_eco,period_ns,1
merino_slice_compact_eco,power_mw,73.717
merino_slice_compact_eco,setup_slack_ns,0.095606
merino_slice_compact_eco,synth_cells,6852
merino_slice_compact_eco,timed_endpoints,10476
merino_slice_compact_eco,wire_length_um,130639
merino_top,bench_latency_cycles,22
merino_top,bench_lookup_slots_pct,100
merino_top,bench_workload_end_ns,6458.8
merino_top,bench_workload_start_ns,2298.8
merino_top,cell_area_um2,382.215
merino_top,core_area_um2,182833
merino_top,die_area_um2,183773
merino_top,excepted_endpoints,4
merino_top,exceptions,6
merino_top,hold_slack_ns,0.009037
merino_top,max_delays_ns,1.04
merino_top,period_ns,1.04
merino_top,power_mw,579.753
merino_top,setup_slack_ns,0.092775
merino_top,synth_cells,1107
merino_top,timed_endpoints,5460
merino_top,wire_length_um,100650
merino_top-blackhole,bench_latency_cycles,22
merino_top-blackhole,bench_lookup_slots_pct,100
merino_top-blackhole,bench_workload_end_ns,6458.8
merino_top-blackhole,bench_workload_start_ns,2298.8
merino_top-blackhole,cell_area_um2,382.215
merino_top-blackhole,core_area_um2,182833
merino_top-blackhole,die_area_um2,183773
merino_top-blackhole,excepted_endpoints,4
merino_top-blackhole,exceptions,6
merino_top-blackhole,hold_slack_ns,0.009037
merino_top-blackhole,max_delays_ns,1.04
merino_top-blackhole,period_ns,1.04
merino_top-blackhole,power_mw,579.977
merino_top-blackhole,setup_slack_ns,0.092775
merino_top-blackhole,synth_cells,1107
merino_top-blackhole,timed_endpoints,5460
merino_top-blackhole,wire_length_um,100650
merino_top-blackhole-eco,bench_latency_cycles,22
merino_top-blackhole-eco,bench_lookup_slots_pct,100
merino_top-blackhole-eco,bench_workload_end_ns,6210.4
merino_top-blackhole-eco,bench_workload_start_ns,2210.4
merino_top-blackhole-eco,cell_area_um2,382.215
merino_top-blackhole-eco,core_area_um2,182833
merino_top-blackhole-eco,die_area_um2,183773
merino_top-blackhole-eco,excepted_endpoints,4
merino_top-blackhole-eco,exceptions,6
merino_top-blackhole-eco,hold_slack_ns,0.009037
merino_top-blackhole-eco,max_delays_ns,2.04
merino_top-blackhole-eco,period_ns,1
merino_top-blackhole-eco,power_mw,591.158
merino_top-blackhole-eco,setup_slack_ns,0.069575
merino_top-blackhole-eco,synth_cells,1107
merino_top-blackhole-eco,timed_endpoints,5460
merino_top-blackhole-eco,wire_length_um,100650
merino_top-blackhole-grade,bench_latency_cycles,22
merino_top-blackhole-grade,bench_lookup_slots_pct,100
merino_top-blackhole-grade,bench_workload_end_ns,5403
merino_top-blackhole-grade,bench_workload_start_ns,1923
merino_top-blackhole-grade,cell_area_um2,382.55
merino_top-blackhole-grade,core_area_um2,182833
merino_top-blackhole-grade,die_area_um2,183773
merino_top-blackhole-grade,excepted_endpoints,4
merino_top-blackhole-grade,exceptions,6
merino_top-blackhole-grade,hold_slack_ns,0.00932
merino_top-blackhole-grade,max_delays_ns,1.91
merino_top-blackhole-grade,period_ns,0.87
merino_top-blackhole-grade,power_mw,634.615
merino_top-blackhole-grade,setup_slack_ns,0.002592
merino_top-blackhole-grade,synth_cells,1107
merino_top-blackhole-grade,timed_endpoints,5460
merino_top-blackhole-grade,wire_length_um,100650
merino_top-eco,bench_latency_cycles,22
merino_top-eco,bench_lookup_slots_pct,100
merino_top-eco,bench_workload_end_ns,6210.4
merino_top-eco,bench_workload_start_ns,2210.4
merino_top-eco,cell_area_um2,382.215
merino_top-eco,core_area_um2,182833
merino_top-eco,die_area_um2,183773
merino_top-eco,excepted_endpoints,4
merino_top-eco,exceptions,6
merino_top-eco,hold_slack_ns,0.009037
merino_top-eco,max_delays_ns,2.04
merino_top-eco,period_ns,1
merino_top-eco,power_mw,590.926
merino_top-eco,setup_slack_ns,0.069575
merino_top-eco,synth_cells,1107
merino_top-eco,timed_endpoints,5460
merino_top-eco,wire_length_um,100650
merino_top-grade,bench_latency_cycles,22
merino_top-grade,bench_lookup_slots_pct,100
merino_top-grade,bench_workload_end_ns,5403
merino_top-grade,bench_workload_start_ns,1923
merino_top-grade,cell_area_um2,382.55
merino_top-grade,core_area_um2,182833
merino_top-grade,die_area_um2,183773
merino_top-grade,excepted_endpoints,4
merino_top-grade,exceptions,6
merino_top-grade,hold_slack_ns,0.00932
merino_top-grade,max_delays_ns,1.91
merino_top-grade,period_ns,0.87
merino_top-grade,power_mw,634.343
merino_top-grade,setup_slack_ns,0.002602
merino_top-grade,synth_cells,1107
merino_top-grade,timed_endpoints,5460
merino_top-grade,wire_length_um,100650
merino_top-reason,bench_latency_cycles,22
merino_top-reason,bench_lookup_slots_pct,100
merino_top-reason,bench_workload_end_ns,6458.8
merino_top-reason,bench_workload_start_ns,2298.8
merino_top-reason,cell_area_um2,389.096
merino_top-reason,core_area_um2,182833
merino_top-reason,die_area_um2,183773
merino_top-reason,excepted_endpoints,4
merino_top-reason,exceptions,6
merino_top-reason,hold_slack_ns,0.009037
merino_top-reason,max_delays_ns,1.04
merino_top-reason,period_ns,1.04
merino_top-reason,power_mw,580.002
merino_top-reason,setup_slack_ns,0.092775
merino_top-reason,synth_cells,1107
merino_top-reason,timed_endpoints,5460
merino_top-reason,wire_length_um,100669
merino_top-reason-eco,bench_latency_cycles,22
merino_top-reason-eco,bench_lookup_slots_pct,100
merino_top-reason-eco,bench_workload_end_ns,6210.4
merino_top-reason-eco,bench_workload_start_ns,2210.4
merino_top-reason-eco,cell_area_um2,389.096
merino_top-reason-eco,core_area_um2,182833
merino_top-reason-eco,die_area_um2,183773
merino_top-reason-eco,excepted_endpoints,4
merino_top-reason-eco,exceptions,6
merino_top-reason-eco,hold_slack_ns,0.009037
merino_top-reason-eco,max_delays_ns,2.04
merino_top-reason-eco,period_ns,1
merino_top-reason-eco,power_mw,591.185
merino_top-reason-eco,setup_slack_ns,0.069575
merino_top-reason-eco,synth_cells,1107
merino_top-reason-eco,timed_endpoints,5460
merino_top-reason-eco,wire_length_um,100669
merino_top-reason-grade,bench_latency_cycles,22
merino_top-reason-grade,bench_lookup_slots_pct,100
merino_top-reason-grade,bench_workload_end_ns,5403
merino_top-reason-grade,bench_workload_start_ns,1923
merino_top-reason-grade,cell_area_um2,389.432
merino_top-reason-grade,core_area_um2,182833
merino_top-reason-grade,die_area_um2,183773
merino_top-reason-grade,excepted_endpoints,4
merino_top-reason-grade,exceptions,6
merino_top-reason-grade,hold_slack_ns,0.00932
merino_top-reason-grade,max_delays_ns,1.91
merino_top-reason-grade,period_ns,0.87
merino_top-reason-grade,power_mw,634.645
merino_top-reason-grade,setup_slack_ns,0.002592
merino_top-reason-grade,synth_cells,1107
merino_top-reason-grade,timed_endpoints,5460
merino_top-reason-grade,wire_length_um,100669
merino_top-spare,bench_latency_cycles,22
merino_top-spare,bench_lookup_slots_pct,100
merino_top-spare,bench_workload_end_ns,6458.8
merino_top-spare,bench_workload_start_ns,2298.8
merino_top-spare,cell_area_um2,389.096
merino_top-spare,core_area_um2,182833
merino_top-spare,die_area_um2,183773
merino_top-spare,excepted_endpoints,4
merino_top-spare,exceptions,6
merino_top-spare,hold_slack_ns,0.009037
merino_top-spare,max_delays_ns,1.04
merino_top-spare,period_ns,1.04
merino_top-spare,power_mw,579.977
merino_top-spare,setup_slack_ns,0.092775
merino_top-spare,synth_cells,1107
merino_top-spare,timed_endpoints,5460
merino_top-spare,wire_length_um,100669
merino_top-spare-eco,bench_latency_cycles,22
merino_top-spare-eco,bench_lookup_slots_pct,100
merino_top-spare-eco,bench_workload_end_ns,6210.4
merino_top-spare-eco,bench_workload_start_ns,2210.4
merino_top-spare-eco,cell_area_um2,389.096
merino_top-spare-eco,core_area_um2,182833
merino_top-spare-eco,die_area_um2,183773
merino_top-spare-eco,excepted_endpoints,4
merino_top-spare-eco,exceptions,6
merino_top-spare-eco,hold_slack_ns,0.009037
merino_top-spare-eco,max_delays_ns,2.04
merino_top-spare-eco,period_ns,1
merino_top-spare-eco,power_mw,591.159
merino_top-spare-eco,setup_slack_ns,0.069575
merino_top-spare-eco,synth_cells,1107
merino_top-spare-eco,timed_endpoints,5460
merino_top-spare-eco,wire_length_um,100669
merino_top-spare-grade,bench_latency_cycles,22
merino_top-spare-grade,bench_lookup_slots_pct,100
merino_top-spare-grade,bench_workload_end_ns,5403
merino_top-spare-grade,bench_workload_start_ns,1923
merino_top-spare-grade,cell_area_um2,389.432
merino_top-spare-grade,core_area_um2,182833
merino_top-spare-grade,die_area_um2,183773
merino_top-spare-grade,excepted_endpoints,4
merino_top-spare-grade,exceptions,6
merino_top-spare-grade,hold_slack_ns,0.00932
merino_top-spare-grade,max_delays_ns,1.91
merino_top-spare-grade,period_ns,0.87
merino_top-spare-grade,power_mw,634.615
merino_top-spare-grade,setup_slack_ns,0.002592
merino_top-spare-grade,synth_cells,1107
merino_top-spare-grade,timed_endpoints,5460
merino_top-spare-grade,wire_length_um,100669
merino_top_compact,bench_latency_cycles,22
merino_top_compact,bench_lookup_slots_pct,100
merino_top_compact,bench_workload_end_ns,6458.8
merino_top_compact,bench_workload_start_ns,2298.8
merino_top_compact,cell_area_um2,493.416
merino_top_compact,core_area_um2,166667
merino_top_compact,die_area_um2,167558
merino_top_compact,excepted_endpoints,4
merino_top_compact,exceptions,6
merino_top_compact,hold_slack_ns,0.010013
merino_top_compact,max_delays_ns,1.04
merino_top_compact,period_ns,1.04
merino_top_compact,power_mw,579.482
merino_top_compact,setup_slack_ns,0.138542
merino_top_compact,synth_cells,1114
merino_top_compact,timed_endpoints,5460
merino_top_compact,wire_length_um,94235
merino_top_compact_eco,bench_latency_cycles,22
merino_top_compact_eco,bench_lookup_slots_pct,100
merino_top_compact_eco,bench_workload_end_ns,6210.4
merino_top_compact_eco,bench_workload_start_ns,2210.4
merino_top_compact_eco,cell_area_um2,493.416
merino_top_compact_eco,core_area_um2,166667
merino_top_compact_eco,die_area_um2,167558
merino_top_compact_eco,excepted_endpoints,4
merino_top_compact_eco,exceptions,6
merino_top_compact_eco,hold_slack_ns,0.010013
merino_top_compact_eco,max_delays_ns,2.04
merino_top_compact_eco,period_ns,1
merino_top_compact_eco,power_mw,590.643
merino_top_compact_eco,setup_slack_ns,0.115342
merino_top_compact_eco,synth_cells,1114
merino_top_compact_eco,timed_endpoints,5460
merino_top_compact_eco,wire_length_um,94235
