name,figure,value
hsf_bank,bench_dual_lookup_latency_cycles,10
hsf_bank,bench_lookup_latency_cycles,6
hsf_bank,bench_lookups_per_cycle,1
hsf_bank,bench_rebuild_idle_cycles,4137
hsf_bank,bench_rebuild_loaded_cycles,6185
hsf_bank,bench_updates_per_cycle,0.5
hsf_bank,bench_workload_peak_end_ns,8952
hsf_bank,bench_workload_peak_start_ns,7631
hsf_bank,cell_area_um2,5896.28
hsf_bank,core_area_um2,20701.3
hsf_bank,die_area_um2,21349.8
hsf_bank,excepted_endpoints,0
hsf_bank,exceptions,2
hsf_bank,hold_slack_ns,0.00277
hsf_bank,period_ns,0.888
hsf_bank,power_mw,49.1165
hsf_bank,setup_slack_ns,0.000177
hsf_bank,synth_cells,33171
hsf_bank,timed_endpoints,24730
hsf_bank,wire_length_um,367929
hsf_top,bench_dual_lookup_latency_cycles,10
hsf_top,bench_lookup_latency_cycles,6
hsf_top,bench_lookups_per_cycle,1
hsf_top,bench_rebuild_idle_cycles,4137
hsf_top,bench_rebuild_loaded_cycles,6185
hsf_top,bench_updates_per_cycle,0.5
hsf_top,bench_workload_peak_end_ns,8952
hsf_top,bench_workload_peak_start_ns,7631
hsf_top,cell_area_um2,4068.69
hsf_top,core_area_um2,108877
hsf_top,die_area_um2,111048
hsf_top,excepted_endpoints,483
hsf_top,exceptions,11
hsf_top,hold_slack_ns,0.003343
hsf_top,max_delays_ns,0.888
hsf_top,period_ns,0.888
hsf_top,power_mw,223.365
hsf_top,setup_slack_ns,0.002051
hsf_top,synth_cells,20072
hsf_top,timed_endpoints,43984
hsf_top,wire_length_um,448593
