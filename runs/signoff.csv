name,figure,value
mpu,bench_cancel_sort_latency_cycles,12
mpu,bench_crossing_cycles,35
mpu,bench_segments_per_crossing,128
mpu,bench_traffic_begin_ns,4169
mpu,bench_traffic_end_ns,5428
mpu,cell_area_um2,12635.3
mpu,core_area_um2,38257.9
mpu,die_area_um2,39114.1
mpu,excepted_endpoints,5970
mpu,exceptions,16
mpu,hold_slack_ns,0.008238
mpu,max_delays_ns,0.7127
mpu,period_ns,0.7127
mpu,power_mw,155.881
mpu,setup_slack_ns,0.027381
mpu,synth_cells,74237
mpu,timed_endpoints,59665
mpu,wire_length_um,704192
mpu_config_keep,bench_cancel_sort_latency_cycles,12
mpu_config_keep,bench_crossing_cycles,35
mpu_config_keep,bench_segments_per_crossing,128
mpu_config_keep,bench_traffic_begin_ns,4169
mpu_config_keep,bench_traffic_end_ns,5428
mpu_config_keep,cell_area_um2,12453.6
mpu_config_keep,core_area_um2,38257.9
mpu_config_keep,die_area_um2,39114.1
mpu_config_keep,excepted_endpoints,6122
mpu_config_keep,exceptions,20
mpu_config_keep,hold_slack_ns,0.005595
mpu_config_keep,max_delays_ns,5.7381
mpu_config_keep,period_ns,0.7127
mpu_config_keep,power_mw,96.6314
mpu_config_keep,setup_slack_ns,0.057751
mpu_config_keep,synth_cells,72603
mpu_config_keep,timed_endpoints,59916
mpu_config_keep,wire_length_um,676294
mpu_link_mask,bench_cancel_sort_latency_cycles,12
mpu_link_mask,bench_crossing_cycles,35
mpu_link_mask,bench_segments_per_crossing,128
mpu_link_mask,bench_traffic_begin_ns,4169
mpu_link_mask,bench_traffic_end_ns,5428
mpu_link_mask,cell_area_um2,12650.4
mpu_link_mask,core_area_um2,38257.9
mpu_link_mask,die_area_um2,39114.1
mpu_link_mask,excepted_endpoints,6002
mpu_link_mask,exceptions,16
mpu_link_mask,hold_slack_ns,0.00845
mpu_link_mask,max_delays_ns,0.7127
mpu_link_mask,period_ns,0.7127
mpu_link_mask,power_mw,155.927
mpu_link_mask,setup_slack_ns,0.024649
mpu_link_mask,synth_cells,74276
mpu_link_mask,timed_endpoints,59729
mpu_link_mask,wire_length_um,706750
mpu_lp,bench_cancel_sort_latency_cycles,12
mpu_lp,bench_crossing_cycles,35
mpu_lp,bench_segments_per_crossing,128
mpu_lp,bench_traffic_begin_ns,4169
mpu_lp,bench_traffic_end_ns,5428
mpu_lp,cell_area_um2,12403.5
mpu_lp,core_area_um2,38257.9
mpu_lp,die_area_um2,39114.1
mpu_lp,excepted_endpoints,6042
mpu_lp,exceptions,16
mpu_lp,hold_slack_ns,0.004355
mpu_lp,max_delays_ns,0.7127
mpu_lp,period_ns,0.7127
mpu_lp,power_mw,96.4829
mpu_lp,setup_slack_ns,0.036485
mpu_lp,synth_cells,72916
mpu_lp,timed_endpoints,59907
mpu_lp,wire_length_um,676479
mpu_lp21,bench_cancel_sort_latency_cycles,12
mpu_lp21,bench_crossing_cycles,35
mpu_lp21,bench_segments_per_crossing,128
mpu_lp21,bench_traffic_begin_ns,4169
mpu_lp21,bench_traffic_end_ns,5428
mpu_lp21,cell_area_um2,12453.6
mpu_lp21,core_area_um2,38257.9
mpu_lp21,die_area_um2,39114.1
mpu_lp21,excepted_endpoints,6042
mpu_lp21,exceptions,16
mpu_lp21,hold_slack_ns,0.005595
mpu_lp21,max_delays_ns,0.7127
mpu_lp21,period_ns,0.7127
mpu_lp21,power_mw,96.6257
mpu_lp21,setup_slack_ns,0.057784
mpu_lp21,synth_cells,72916
mpu_lp21,timed_endpoints,59907
mpu_lp21,wire_length_um,675602
mpu_pin_eco,bench_cancel_sort_latency_cycles,12
mpu_pin_eco,bench_crossing_cycles,35
mpu_pin_eco,bench_segments_per_crossing,128
mpu_pin_eco,bench_traffic_begin_ns,4169
mpu_pin_eco,bench_traffic_end_ns,5428
mpu_pin_eco,cell_area_um2,12635.3
mpu_pin_eco,core_area_um2,38257.9
mpu_pin_eco,die_area_um2,39114.1
mpu_pin_eco,excepted_endpoints,5970
mpu_pin_eco,exceptions,16
mpu_pin_eco,hold_slack_ns,0.008238
mpu_pin_eco,max_delays_ns,0.7127
mpu_pin_eco,period_ns,0.7127
mpu_pin_eco,power_mw,155.881
mpu_pin_eco,setup_slack_ns,0.027381
mpu_pin_eco,synth_cells,74237
mpu_pin_eco,timed_endpoints,59665
mpu_pin_eco,wire_length_um,704192
