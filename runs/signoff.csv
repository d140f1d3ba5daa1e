name,figure,value
rtu_region,bench_cycles_per_crossing,4
rtu_region,bench_traffic_from_ns,62167.6
rtu_region,bench_traffic_to_ns,75499.6
rtu_region,bench_trigger_latency_cycles,27
rtu_region,cell_area_um2,319654
rtu_region,core_area_um2,6.18043e+06
rtu_region,die_area_um2,6.2208e+06
rtu_region,excepted_endpoints,6168
rtu_region,exceptions,12
rtu_region,hold_slack_ns,0.032551
rtu_region,max_delays_ns,26.666
rtu_region,period_ns,6.666
rtu_region,power_mw,278.396
rtu_region,setup_slack_ns,0.211995
rtu_region,synth_cells,6121
rtu_region,timed_endpoints,23356
rtu_region,wire_length_um,2.42556e+06
rtu_region_160,bench_cycles_per_crossing,4
rtu_region_160,bench_traffic_from_ns,62956.8
rtu_region_160,bench_traffic_to_ns,75456.8
rtu_region_160,bench_trigger_latency_cycles,27
rtu_region_160,cell_area_um2,344578
rtu_region_160,core_area_um2,6.18043e+06
rtu_region_160,die_area_um2,6.2208e+06
rtu_region_160,excepted_endpoints,6952
rtu_region_160,exceptions,12
rtu_region_160,hold_slack_ns,0.069642
rtu_region_160,max_delays_ns,26.25
rtu_region_160,period_ns,6.25
rtu_region_160,power_mw,297.764
rtu_region_160,setup_slack_ns,0.155318
rtu_region_160,synth_cells,7368
rtu_region_160,timed_endpoints,24325
rtu_region_160,wire_length_um,2.72289e+06
rtu_region_lock_phase,bench_cycles_per_crossing,4
rtu_region_lock_phase,bench_traffic_from_ns,62980.9
rtu_region_lock_phase,bench_traffic_to_ns,76312.9
rtu_region_lock_phase,bench_trigger_latency_cycles,27
rtu_region_lock_phase,cell_area_um2,346676
rtu_region_lock_phase,core_area_um2,6.18043e+06
rtu_region_lock_phase,die_area_um2,6.2208e+06
rtu_region_lock_phase,excepted_endpoints,6952
rtu_region_lock_phase,exceptions,12
rtu_region_lock_phase,hold_slack_ns,0.076985
rtu_region_lock_phase,max_delays_ns,26.666
rtu_region_lock_phase,period_ns,6.666
rtu_region_lock_phase,power_mw,279.86
rtu_region_lock_phase,setup_slack_ns,0.089657
rtu_region_lock_phase,synth_cells,7330
rtu_region_lock_phase,timed_endpoints,24325
rtu_region_lock_phase,wire_length_um,2.74584e+06
rtu_region_lp,bench_cycles_per_crossing,4
rtu_region_lp,bench_idle_from_ns,62887.5
rtu_region_lp,bench_idle_to_ns,68220.3
rtu_region_lp,bench_traffic_from_ns,68380.3
rtu_region_lp,bench_traffic_to_ns,81712.3
rtu_region_lp,bench_trigger_latency_cycles,27
rtu_region_lp,cell_area_um2,342415
rtu_region_lp,core_area_um2,6.18043e+06
rtu_region_lp,die_area_um2,6.2208e+06
rtu_region_lp,excepted_endpoints,6954
rtu_region_lp,exceptions,12
rtu_region_lp,hold_slack_ns,0.060694
rtu_region_lp,max_delays_ns,26.666
rtu_region_lp,period_ns,6.666
rtu_region_lp,power_mw,246.238
rtu_region_lp,setup_slack_ns,0.240403
rtu_region_lp,synth_cells,7340
rtu_region_lp,timed_endpoints,24334
rtu_region_lp,wire_length_um,2.75115e+06
rtu_region_timing_eco,bench_cycles_per_crossing,4
rtu_region_timing_eco,bench_traffic_from_ns,62967.5
rtu_region_timing_eco,bench_traffic_to_ns,76299.5
rtu_region_timing_eco,bench_trigger_latency_cycles,27
rtu_region_timing_eco,cell_area_um2,343725
rtu_region_timing_eco,core_area_um2,6.18043e+06
rtu_region_timing_eco,die_area_um2,6.2208e+06
rtu_region_timing_eco,excepted_endpoints,6998
rtu_region_timing_eco,exceptions,12
rtu_region_timing_eco,hold_slack_ns,0.076927
rtu_region_timing_eco,max_delays_ns,26.666
rtu_region_timing_eco,period_ns,6.666
rtu_region_timing_eco,power_mw,279.104
rtu_region_timing_eco,setup_slack_ns,0.179659
rtu_region_timing_eco,synth_cells,7259
rtu_region_timing_eco,timed_endpoints,24315
rtu_region_timing_eco,wire_length_um,2.68745e+06
rtu_region_tower_mask,bench_cycles_per_crossing,4
rtu_region_tower_mask,bench_traffic_from_ns,62967.5
rtu_region_tower_mask,bench_traffic_to_ns,76299.5
rtu_region_tower_mask,bench_trigger_latency_cycles,27
rtu_region_tower_mask,cell_area_um2,342555
rtu_region_tower_mask,core_area_um2,6.18043e+06
rtu_region_tower_mask,die_area_um2,6.2208e+06
rtu_region_tower_mask,excepted_endpoints,6998
rtu_region_tower_mask,exceptions,12
rtu_region_tower_mask,hold_slack_ns,0.033317
rtu_region_tower_mask,max_delays_ns,26.666
rtu_region_tower_mask,period_ns,6.666
rtu_region_tower_mask,power_mw,279.085
rtu_region_tower_mask,setup_slack_ns,0.021
rtu_region_tower_mask,synth_cells,7259
rtu_region_tower_mask,timed_endpoints,24315
rtu_region_tower_mask,wire_length_um,2.68683e+06
rtu_tile,bench_cycles_per_crossing,4
rtu_tile,bench_traffic_from_ns,62167.6
rtu_tile,bench_traffic_to_ns,75499.6
rtu_tile,bench_trigger_latency_cycles,27
rtu_tile,cell_area_um2,490576
rtu_tile,core_area_um2,713937
rtu_tile,die_area_um2,725760
rtu_tile,excepted_endpoints,260
rtu_tile,exceptions,3
rtu_tile,hold_slack_ns,0.053602
rtu_tile,max_delays_ns,11.3453
rtu_tile,period_ns,6.666
rtu_tile,power_mw,48.0817
rtu_tile,setup_slack_ns,0.153679
rtu_tile,synth_cells,20926
rtu_tile,timed_endpoints,27078
rtu_tile,wire_length_um,1.49815e+06
rtu_tile_160,bench_cycles_per_crossing,4
rtu_tile_160,bench_traffic_from_ns,62156.8
rtu_tile_160,bench_traffic_to_ns,74656.8
rtu_tile_160,bench_trigger_latency_cycles,27
rtu_tile_160,cell_area_um2,494996
rtu_tile_160,core_area_um2,713937
rtu_tile_160,die_area_um2,725760
rtu_tile_160,excepted_endpoints,260
rtu_tile_160,exceptions,3
rtu_tile_160,hold_slack_ns,0.071673
rtu_tile_160,max_delays_ns,10.7847
rtu_tile_160,period_ns,6.25
rtu_tile_160,power_mw,51.4464
rtu_tile_160,setup_slack_ns,0.075061
rtu_tile_160,synth_cells,21063
rtu_tile_160,timed_endpoints,27078
rtu_tile_160,wire_length_um,1.47954e+06
rtu_tile_lock_phase,bench_cycles_per_crossing,4
rtu_tile_lock_phase,bench_traffic_from_ns,62180.9
rtu_tile_lock_phase,bench_traffic_to_ns,75512.9
rtu_tile_lock_phase,bench_trigger_latency_cycles,27
rtu_tile_lock_phase,cell_area_um2,490576
rtu_tile_lock_phase,core_area_um2,713937
rtu_tile_lock_phase,die_area_um2,725760
rtu_tile_lock_phase,excepted_endpoints,260
rtu_tile_lock_phase,exceptions,3
rtu_tile_lock_phase,hold_slack_ns,0.053602
rtu_tile_lock_phase,max_delays_ns,11.3453
rtu_tile_lock_phase,period_ns,6.666
rtu_tile_lock_phase,power_mw,48.0525
rtu_tile_lock_phase,setup_slack_ns,0.153679
rtu_tile_lock_phase,synth_cells,20926
rtu_tile_lock_phase,timed_endpoints,27078
rtu_tile_lock_phase,wire_length_um,1.49815e+06
rtu_tile_lp,bench_cycles_per_crossing,4
rtu_tile_lp,bench_idle_from_ns,62087.6
rtu_tile_lp,bench_idle_to_ns,67420.4
rtu_tile_lp,bench_traffic_from_ns,67580.4
rtu_tile_lp,bench_traffic_to_ns,80912.4
rtu_tile_lp,bench_trigger_latency_cycles,27
rtu_tile_lp,cell_area_um2,519245
rtu_tile_lp,core_area_um2,742590
rtu_tile_lp,die_area_um2,754790
rtu_tile_lp,excepted_endpoints,260
rtu_tile_lp,exceptions,3
rtu_tile_lp,hold_slack_ns,0.075193
rtu_tile_lp,max_delays_ns,11.985
rtu_tile_lp,period_ns,6.666
rtu_tile_lp,power_mw,39.3954
rtu_tile_lp,setup_slack_ns,0.142057
rtu_tile_lp,synth_cells,23277
rtu_tile_lp,timed_endpoints,27174
rtu_tile_lp,wire_length_um,1.67565e+06
