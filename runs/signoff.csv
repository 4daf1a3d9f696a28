name,figure,value
rrm,bench_single_id_throughput_pct,100
rrm,bench_sixteen_ids_lost_context,0
rrm,bench_sixteen_ids_lost_pipeline,0
rrm,bench_sixteen_ids_lost_ring_room,0
rrm,bench_sixteen_ids_throughput_pct,100
rrm,bench_throughput_pct,100
rrm,bench_window_end_ns,7402.3
rrm,bench_window_start_ns,1780.3
rrm,cell_area_um2,10159.4
rrm,core_area_um2,21176.6
rrm,die_area_um2,22478.5
rrm,excepted_endpoints,3217
rrm,exceptions,18
rrm,hold_slack_ns,0.003929
rrm,max_delays_ns,12.811
rrm,multicycles,1
rrm,period_ns,0.937
rrm,power_mw,37.0478
rrm,setup_slack_ns,0.066331
rrm,standard_cell_power_mw,15.2538
rrm,synth_cells,58369
rrm,timed_endpoints,53322
rrm,wire_length_um,611818
rrm_bypass,bench_single_id_throughput_pct,100
rrm_bypass,bench_sixteen_ids_lost_context,0
rrm_bypass,bench_sixteen_ids_lost_pipeline,0
rrm_bypass,bench_sixteen_ids_lost_ring_room,0
rrm_bypass,bench_sixteen_ids_throughput_pct,100
rrm_bypass,bench_throughput_pct,100
rrm_bypass,bench_window_end_ns,7402.3
rrm_bypass,bench_window_start_ns,1780.3
rrm_bypass,cell_area_um2,10170.5
rrm_bypass,core_area_um2,21176.6
rrm_bypass,die_area_um2,22478.5
rrm_bypass,excepted_endpoints,2653
rrm_bypass,exceptions,16
rrm_bypass,hold_slack_ns,0.003934
rrm_bypass,max_delays_ns,12.811
rrm_bypass,period_ns,0.937
rrm_bypass,power_mw,37.1916
rrm_bypass,setup_slack_ns,0.065569
rrm_bypass,standard_cell_power_mw,15.3944
rrm_bypass,synth_cells,57672
rrm_bypass,timed_endpoints,53326
rrm_bypass,wire_length_um,613687
rrm_eco,bench_single_id_throughput_pct,100
rrm_eco,bench_sixteen_ids_lost_context,0
rrm_eco,bench_sixteen_ids_lost_pipeline,0
rrm_eco,bench_sixteen_ids_lost_ring_room,0
rrm_eco,bench_sixteen_ids_throughput_pct,100
rrm_eco,bench_throughput_pct,100
rrm_eco,bench_window_end_ns,7402.3
rrm_eco,bench_window_start_ns,1780.3
rrm_eco,cell_area_um2,10159.4
rrm_eco,core_area_um2,21176.6
rrm_eco,die_area_um2,22478.5
rrm_eco,excepted_endpoints,3217
rrm_eco,exceptions,18
rrm_eco,hold_slack_ns,0.003929
rrm_eco,max_delays_ns,12.811
rrm_eco,multicycles,1
rrm_eco,period_ns,0.937
rrm_eco,power_mw,37.0485
rrm_eco,setup_slack_ns,0.066277
rrm_eco,standard_cell_power_mw,15.2545
rrm_eco,synth_cells,57681
rrm_eco,timed_endpoints,53322
rrm_eco,wire_length_um,611969
rrm_load,bench_single_id_throughput_pct,100
rrm_load,bench_sixteen_ids_lost_context,0
rrm_load,bench_sixteen_ids_lost_pipeline,0
rrm_load,bench_sixteen_ids_lost_ring_room,0
rrm_load,bench_sixteen_ids_throughput_pct,100
rrm_load,bench_throughput_pct,100
rrm_load,bench_window_end_ns,7402.3
rrm_load,bench_window_start_ns,1780.3
rrm_load,cell_area_um2,10223.2
rrm_load,core_area_um2,21176.6
rrm_load,die_area_um2,22478.5
rrm_load,excepted_endpoints,2650
rrm_load,exceptions,16
rrm_load,hold_slack_ns,0.00406
rrm_load,max_delays_ns,12.811
rrm_load,period_ns,0.937
rrm_load,power_mw,37.2287
rrm_load,setup_slack_ns,0.02855
rrm_load,standard_cell_power_mw,15.4564
rrm_load,synth_cells,57810
rrm_load,timed_endpoints,53150
rrm_load,wire_length_um,610962
rrm_ready,bench_single_id_throughput_pct,100
rrm_ready,bench_sixteen_ids_lost_context,0
rrm_ready,bench_sixteen_ids_lost_pipeline,0
rrm_ready,bench_sixteen_ids_lost_ring_room,0
rrm_ready,bench_sixteen_ids_throughput_pct,100
rrm_ready,bench_throughput_pct,100
rrm_ready,bench_window_end_ns,7402.3
rrm_ready,bench_window_start_ns,1780.3
rrm_ready,cell_area_um2,10178.4
rrm_ready,core_area_um2,21176.6
rrm_ready,die_area_um2,22478.5
rrm_ready,excepted_endpoints,2653
rrm_ready,exceptions,16
rrm_ready,hold_slack_ns,0.004158
rrm_ready,max_delays_ns,12.811
rrm_ready,period_ns,0.937
rrm_ready,power_mw,37.0994
rrm_ready,setup_slack_ns,0.066277
rrm_ready,standard_cell_power_mw,15.3101
rrm_ready,synth_cells,57897
rrm_ready,timed_endpoints,53326
rrm_ready,wire_length_um,614910
