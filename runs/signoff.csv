name,figure,value
drq,bench_latency_cycles,9
drq,bench_rows_per_cycle,1
drq,bench_traffic_end_ns,5574.5
drq,bench_traffic_start_ns,2589.8
drq,cell_area_um2,7777.83
drq,core_area_um2,19282
drq,die_area_um2,20939.2
drq,excepted_endpoints,1220
drq,exceptions,10
drq,hold_slack_ns,0.008532
drq,max_delays_ns,0.9375
drq,period_ns,0.9375
drq,power_mw,90.4665
drq,setup_slack_ns,0.057882
drq,synth_cells,42006
drq,timed_endpoints,42512
drq,wire_length_um,318161
drq_1200,bench_latency_cycles,9
drq_1200,bench_rows_per_cycle,1
drq_1200,bench_traffic_end_ns,5231.7
drq_1200,bench_traffic_start_ns,2577.9
drq_1200,cell_area_um2,7729.54
drq_1200,core_area_um2,19282
drq_1200,die_area_um2,20939.2
drq_1200,excepted_endpoints,1220
drq_1200,exceptions,10
drq_1200,hold_slack_ns,0.006392
drq_1200,max_delays_ns,0.8333
drq_1200,period_ns,0.8333
drq_1200,power_mw,101.223
drq_1200,setup_slack_ns,0.033894
drq_1200,synth_cells,43137
drq_1200,timed_endpoints,42704
drq_1200,wire_length_um,319486
drq_area,bench_latency_cycles,9
drq_area,bench_rows_per_cycle,1
drq_area,bench_traffic_end_ns,5574.5
drq_area,bench_traffic_start_ns,2589.8
drq_area,cell_area_um2,7784.68
drq_area,core_area_um2,16183.1
drq_area,die_area_um2,17798.3
drq_area,excepted_endpoints,1220
drq_area,exceptions,10
drq_area,hold_slack_ns,0.014133
drq_area,logic_power_mw,17.6285
drq_area,max_delays_ns,0.9375
drq_area,period_ns,0.9375
drq_area,power_mw,84.0349
drq_area,setup_slack_ns,0.028737
drq_area,synth_cells,41304
drq_area,timed_endpoints,43284
drq_area,wire_length_um,309070
drq_eco,bench_latency_cycles,9
drq_eco,bench_rows_per_cycle,1
drq_eco,bench_traffic_end_ns,5574.5
drq_eco,bench_traffic_start_ns,2589.8
drq_eco,cell_area_um2,7808.45
drq_eco,core_area_um2,19282
drq_eco,die_area_um2,20939.2
drq_eco,excepted_endpoints,1220
drq_eco,exceptions,10
drq_eco,hold_slack_ns,0.009166
drq_eco,max_delays_ns,0.9375
drq_eco,period_ns,0.9375
drq_eco,power_mw,90.4726
drq_eco,setup_slack_ns,0.056802
drq_eco,synth_cells,41980
drq_eco,timed_endpoints,42704
drq_eco,wire_length_um,321371
drq_metal,bench_latency_cycles,9
drq_metal,bench_rows_per_cycle,1
drq_metal,bench_traffic_end_ns,5574.5
drq_metal,bench_traffic_start_ns,2589.8
drq_metal,cell_area_um2,7902.97
drq_metal,core_area_um2,19282
drq_metal,die_area_um2,20939.2
drq_metal,excepted_endpoints,1220
drq_metal,exceptions,10
drq_metal,hold_slack_ns,0.012253
drq_metal,max_delays_ns,0.9375
drq_metal,period_ns,0.9375
drq_metal,power_mw,90.9278
drq_metal,setup_slack_ns,0.038367
drq_metal,synth_cells,42173
drq_metal,timed_endpoints,43088
drq_metal,wire_length_um,328043
drq_power,bench_latency_cycles,9
drq_power,bench_rows_per_cycle,1
drq_power,bench_traffic_end_ns,5574.5
drq_power,bench_traffic_start_ns,2589.8
drq_power,cell_area_um2,7797.76
drq_power,core_area_um2,19282
drq_power,die_area_um2,20939.2
drq_power,excepted_endpoints,1220
drq_power,exceptions,10
drq_power,hold_slack_ns,0.014008
drq_power,logic_power_mw,17.6773
drq_power,max_delays_ns,0.9375
drq_power,period_ns,0.9375
drq_power,power_mw,84.0923
drq_power,setup_slack_ns,0.035978
drq_power,synth_cells,41304
drq_power,timed_endpoints,43284
drq_power,wire_length_um,327533
drq_spare,bench_latency_cycles,9
drq_spare,bench_rows_per_cycle,1
drq_spare,bench_traffic_end_ns,5574.5
drq_spare,bench_traffic_start_ns,2589.8
drq_spare,cell_area_um2,7902.97
drq_spare,core_area_um2,19282
drq_spare,die_area_um2,20939.2
drq_spare,excepted_endpoints,1220
drq_spare,exceptions,10
drq_spare,hold_slack_ns,0.012253
drq_spare,max_delays_ns,0.9375
drq_spare,period_ns,0.9375
drq_spare,power_mw,90.9156
drq_spare,setup_slack_ns,0.038363
drq_spare,synth_cells,41980
drq_spare,timed_endpoints,43088
drq_spare,wire_length_um,326967
drq_spare_fix,bench_latency_cycles,9
drq_spare_fix,bench_rows_per_cycle,1
drq_spare_fix,bench_traffic_end_ns,5574.5
drq_spare_fix,bench_traffic_start_ns,2589.8
drq_spare_fix,cell_area_um2,7902.97
drq_spare_fix,core_area_um2,19282
drq_spare_fix,die_area_um2,20939.2
drq_spare_fix,excepted_endpoints,1220
drq_spare_fix,exceptions,10
drq_spare_fix,hold_slack_ns,0.012253
drq_spare_fix,max_delays_ns,0.9375
drq_spare_fix,period_ns,0.9375
drq_spare_fix,power_mw,90.9157
drq_spare_fix,setup_slack_ns,0.038363
drq_spare_fix,synth_cells,41980
drq_spare_fix,timed_endpoints,43088
drq_spare_fix,wire_length_um,326979
