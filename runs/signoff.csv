name,figure,value
dpd,bench_capture_samples,1024
dpd,bench_drive_cycles,1024
dpd,bench_drive_latency_max_cycles,14
dpd,bench_drive_latency_min_cycles,14
dpd,bench_drive_samples,1024
dpd,bench_table_entries,256
dpd,bench_update_cycles,1211
dpd,cell_area_um2,905279
dpd,core_area_um2,2.47509e+06
dpd,die_area_um2,2.52689e+06
dpd,drive_cycles_per_sample,1
dpd,drive_latency_spread_cycles,0
dpd,excepted_endpoints,6602
dpd,exceptions,13
dpd,hold_slack_ns,0.05186
dpd,max_delays_ns,8.68
dpd,period_ns,8.68
dpd,power_mw,36.7847
dpd,setup_slack_ns,0.635637
dpd,synth_cells,97693
dpd,timed_endpoints,26539
dpd,update_overhead_cycles,-69
dpd,wire_length_um,2.68043e+06
dpd32,bench_capture_samples,1024
dpd32,bench_drive_cycles,1024
dpd32,bench_drive_latency_max_cycles,14
dpd32,bench_drive_latency_min_cycles,14
dpd32,bench_drive_samples,1024
dpd32,bench_table_entries,1024
dpd32,bench_update_cycles,1619
dpd32,cell_area_um2,1.28317e+06
dpd32,core_area_um2,3.25445e+06
dpd32,die_area_um2,3.31122e+06
dpd32,drive_cycles_per_sample,1
dpd32,drive_latency_spread_cycles,0
dpd32,excepted_endpoints,5190
dpd32,exceptions,13
dpd32,hold_slack_ns,0.041049
dpd32,max_delays_ns,8.68
dpd32,period_ns,8.68
dpd32,power_mw,36.3467
dpd32,setup_slack_ns,0.153342
dpd32,synth_cells,131179
dpd32,timed_endpoints,38894
dpd32,update_overhead_cycles,-429
dpd32,wire_length_um,4.23053e+06
