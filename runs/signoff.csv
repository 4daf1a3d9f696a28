name,figure,value
rrm,bench_single_id_throughput_pct,100
rrm,bench_sixteen_ids_lost_context,0
rrm,bench_sixteen_ids_lost_pipeline,0
rrm,bench_sixteen_ids_lost_ring_room,0
rrm,bench_sixteen_ids_throughput_pct,100
rrm,bench_throughput_pct,100
rrm,bench_window_end_ns,7402.3
rrm,bench_window_start_ns,1780.3
rrm,cell_area_um2,9445.59
rrm,core_area_um2,21176.6
rrm,die_area_um2,22478.5
rrm,excepted_endpoints,1200
rrm,exceptions,15
rrm,hold_slack_ns,0.004176
rrm,max_delays_ns,12.811
rrm,multicycles,1
rrm,period_ns,0.937
rrm,power_mw,49.2705
rrm,setup_slack_ns,0.032811
rrm,synth_cells,51826
rrm,timed_endpoints,53138
rrm,wire_length_um,505116
