name,figure,value
lk_lane,bench_iteration_cycles,64
lk_lane,bench_pixels_per_cycle,1
lk_lane,bench_row_write_latency_cycles,4
lk_lane,bench_track_cycles,49260
lk_lane,bench_window_latency_cycles,7
lk_lane,cell_area_um2,506410
lk_lane,core_area_um2,649766
lk_lane,die_area_um2,662528
lk_lane,excepted_endpoints,0
lk_lane,exceptions,2
lk_lane,hold_slack_ns,0.110256
lk_lane,period_ns,7.936
lk_lane,power_mw,9.91869
lk_lane,setup_slack_ns,0.219574
lk_lane,synth_cells,19543
lk_lane,timed_endpoints,30370
lk_lane,wire_length_um,1.19851e+06
lk_tracker,bench_iteration_cycles,64
lk_tracker,bench_pixels_per_cycle,1
lk_tracker,bench_row_write_latency_cycles,4
lk_tracker,bench_track_cycles,49260
lk_tracker,bench_window_latency_cycles,7
lk_tracker,cell_area_um2,795066
lk_tracker,core_area_um2,6.78416e+06
lk_tracker,die_area_um2,6.97199e+06
lk_tracker,excepted_endpoints,314
lk_tracker,exceptions,9
lk_tracker,hold_slack_ns,0.110145
lk_tracker,iteration_cycles_at_4_pixels,16
lk_tracker,max_delays_ns,15.522
lk_tracker,period_ns,7.936
lk_tracker,power_mw,73.9607
lk_tracker,setup_slack_ns,0.206446
lk_tracker,synth_cells,29255
lk_tracker,timed_endpoints,42413
lk_tracker,track_cycles_at_4_pixels,12315
lk_tracker,wire_length_um,5.83166e+06
lk_tracker_eco,bench_iteration_cycles,64
lk_tracker_eco,bench_pixels_per_cycle,1
lk_tracker_eco,bench_row_write_latency_cycles,4
lk_tracker_eco,bench_track_cycles,49260
lk_tracker_eco,bench_window_latency_cycles,7
lk_tracker_eco,cell_area_um2,780297
lk_tracker_eco,core_area_um2,6.78416e+06
lk_tracker_eco,die_area_um2,6.97199e+06
lk_tracker_eco,excepted_endpoints,314
lk_tracker_eco,exceptions,9
lk_tracker_eco,hold_slack_ns,0.108816
lk_tracker_eco,iteration_cycles_at_4_pixels,16
lk_tracker_eco,max_delays_ns,15.522
lk_tracker_eco,period_ns,7.936
lk_tracker_eco,power_mw,110.782
lk_tracker_eco,setup_slack_ns,0.105664
lk_tracker_eco,synth_cells,33859
lk_tracker_eco,timed_endpoints,41681
lk_tracker_eco,track_cycles_at_4_pixels,12315
lk_tracker_eco,wire_length_um,5.66662e+06
lk_tracker_eco2,bench_iteration_cycles,64
lk_tracker_eco2,bench_pixels_per_cycle,1
lk_tracker_eco2,bench_row_write_latency_cycles,4
lk_tracker_eco2,bench_track_cycles,49260
lk_tracker_eco2,bench_window_latency_cycles,7
lk_tracker_eco2,cell_area_um2,780297
lk_tracker_eco2,core_area_um2,6.78416e+06
lk_tracker_eco2,die_area_um2,6.97199e+06
lk_tracker_eco2,excepted_endpoints,314
lk_tracker_eco2,exceptions,9
lk_tracker_eco2,hold_slack_ns,0.108816
lk_tracker_eco2,iteration_cycles_at_4_pixels,16
lk_tracker_eco2,max_delays_ns,15.522
lk_tracker_eco2,period_ns,7.936
lk_tracker_eco2,power_mw,110.783
lk_tracker_eco2,setup_slack_ns,0.361252
lk_tracker_eco2,synth_cells,33859
lk_tracker_eco2,timed_endpoints,41681
lk_tracker_eco2,track_cycles_at_4_pixels,12315
lk_tracker_eco2,wire_length_um,5.66713e+06
