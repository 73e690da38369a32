name,figure,value
ftrk,bench_band_corners_per_lane,69.333
ftrk,bench_batch_cycles_max,274
ftrk,bench_idle_end_ns,302611
ftrk,bench_idle_start_ns,2611.3
ftrk,bench_workload_end_ns,471031
ftrk,bench_workload_start_ns,2618.8
ftrk,excepted_endpoints,2248
ftrk,exceptions,10
ftrk,hold_slack_ns,-0.021902
ftrk,max_delays_ns,7.5
ftrk,period_ns,7.5
ftrk,setup_slack_ns,-0.627645
ftrk,synth_cells,47026
ftrk,timed_endpoints,41142
