name,figure,value
rrm,bench_single_id_throughput_pct,100
rrm,bench_sixteen_ids_lost_context,0
rrm,bench_sixteen_ids_lost_pipeline,0
rrm,bench_sixteen_ids_lost_ring_room,0
rrm,bench_sixteen_ids_throughput_pct,100
rrm,bench_throughput_pct,100
rrm,bench_window_end_ns,7402.3
rrm,bench_window_start_ns,1780.3
rrm,cell_area_um2,9979.37
rrm,core_area_um2,21176.6
rrm,die_area_um2,22478.5
rrm,excepted_endpoints,3217
rrm,exceptions,18
rrm,hold_slack_ns,0.005007
rrm,max_delays_ns,12.811
rrm,multicycles,1
rrm,period_ns,0.937
rrm,power_mw,36.5265
rrm,setup_slack_ns,0.051163
rrm,standard_cell_power_mw,14.7326
rrm,synth_cells,58369
rrm,timed_endpoints,53082
rrm,wire_length_um,609810
