name,figure,value
ftrk,bench_band_corners_per_lane,69.333
ftrk,bench_batch_cycles_max,274
ftrk,bench_idle_end_ns,302611
ftrk,bench_idle_start_ns,2611.3
ftrk,bench_workload_end_ns,471031
ftrk,bench_workload_start_ns,2618.8
ftrk,cell_area_um2,1.27478e+06
ftrk,core_area_um2,4.22534e+06
ftrk,die_area_um2,4.31673e+06
ftrk,excepted_endpoints,2276
ftrk,exceptions,10
ftrk,hold_slack_ns,-0.017119
ftrk,max_delays_ns,7.5
ftrk,period_ns,7.5
ftrk,power_mw,100.847
ftrk,setup_slack_ns,-0.28303
ftrk,synth_cells,50230
ftrk,timed_endpoints,41201
ftrk,wire_length_um,4.438e+06
ftrk_revb,bench_band_corners_per_lane,69.333
ftrk_revb,bench_batch_cycles_max,274
ftrk_revb,bench_idle_end_ns,302611
ftrk_revb,bench_idle_start_ns,2611.3
ftrk_revb,bench_workload_end_ns,471031
ftrk_revb,bench_workload_start_ns,2618.8
ftrk_revb,cell_area_um2,1.27508e+06
ftrk_revb,core_area_um2,4.22534e+06
ftrk_revb,die_area_um2,4.31673e+06
ftrk_revb,excepted_endpoints,2276
ftrk_revb,exceptions,10
ftrk_revb,hold_slack_ns,-0.018454
ftrk_revb,max_delays_ns,7.5
ftrk_revb,period_ns,7.5
ftrk_revb,power_mw,100.851
ftrk_revb,setup_slack_ns,-0.283074
ftrk_revb,synth_cells,50230
ftrk_revb,timed_endpoints,41201
ftrk_revb,wire_length_um,4.49217e+06
