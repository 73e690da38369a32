name,figure,value
ftrk,bench_band_corners_per_lane,69.333
ftrk,bench_batch_cycles_max,274
ftrk,bench_idle_end_ns,302611
ftrk,bench_idle_start_ns,2611.3
ftrk,bench_workload_end_ns,471031
ftrk,bench_workload_start_ns,2618.8
ftrk,cell_area_um2,1.26787e+06
ftrk,core_area_um2,4.22534e+06
ftrk,die_area_um2,4.31673e+06
ftrk,excepted_endpoints,2690
ftrk,exceptions,11
ftrk,hold_slack_ns,0.034371
ftrk,max_delays_ns,7.5
ftrk,period_ns,7.5
ftrk,power_mw,100.971
ftrk,setup_slack_ns,0.072608
ftrk,synth_cells,49346
ftrk,timed_endpoints,41559
ftrk,wire_length_um,4.25652e+06
ftrk_revb,bench_band_corners_per_lane,69.333
ftrk_revb,bench_batch_cycles_max,274
ftrk_revb,bench_idle_end_ns,302611
ftrk_revb,bench_idle_start_ns,2611.3
ftrk_revb,bench_workload_end_ns,471031
ftrk_revb,bench_workload_start_ns,2618.8
ftrk_revb,cell_area_um2,1.26911e+06
ftrk_revb,core_area_um2,4.22534e+06
ftrk_revb,die_area_um2,4.31673e+06
ftrk_revb,excepted_endpoints,2690
ftrk_revb,exceptions,11
ftrk_revb,hold_slack_ns,0.034193
ftrk_revb,max_delays_ns,7.5
ftrk_revb,period_ns,7.5
ftrk_revb,power_mw,100.973
ftrk_revb,setup_slack_ns,0.072608
ftrk_revb,synth_cells,49346
ftrk_revb,timed_endpoints,41559
ftrk_revb,wire_length_um,4.30492e+06
