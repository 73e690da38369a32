name,figure,value
ftrk,bench_band_corners_per_lane,69.333
ftrk,bench_batch_cycles_max,274
ftrk,bench_idle_end_ns,302611
ftrk,bench_idle_start_ns,2611.3
ftrk,bench_workload_end_ns,471031
ftrk,bench_workload_start_ns,2618.8
ftrk,cell_area_um2,1.27842e+06
ftrk,core_area_um2,4.22534e+06
ftrk,die_area_um2,4.31673e+06
ftrk,excepted_endpoints,2682
ftrk,exceptions,11
ftrk,hold_slack_ns,0.048374
ftrk,max_delays_ns,7.5
ftrk,period_ns,7.5
ftrk,power_mw,101.005
ftrk,setup_slack_ns,0.097662
ftrk,synth_cells,49346
ftrk,timed_endpoints,41555
ftrk,wire_length_um,4.2587e+06
ftrk_a1,bench_band_corners_per_lane,69.333
ftrk_a1,bench_batch_cycles_max,274
ftrk_a1,bench_idle_end_ns,302611
ftrk_a1,bench_idle_start_ns,2611.3
ftrk_a1,bench_workload_end_ns,471031
ftrk_a1,bench_workload_start_ns,2618.8
ftrk_a1,cell_area_um2,1.27842e+06
ftrk_a1,core_area_um2,4.22534e+06
ftrk_a1,die_area_um2,4.31673e+06
ftrk_a1,excepted_endpoints,2690
ftrk_a1,exceptions,11
ftrk_a1,hold_slack_ns,0.0484
ftrk_a1,max_delays_ns,7.5
ftrk_a1,period_ns,7.5
ftrk_a1,power_mw,103.076
ftrk_a1,setup_slack_ns,0.0972
ftrk_a1,synth_cells,48105
ftrk_a1,timed_endpoints,41661
ftrk_a1,wire_length_um,4.28599e+06
ftrk_b1,bench_band_corners_per_lane,69.333
ftrk_b1,bench_batch_cycles_max,274
ftrk_b1,bench_idle_end_ns,302611
ftrk_b1,bench_idle_start_ns,2611.3
ftrk_b1,bench_workload_end_ns,471031
ftrk_b1,bench_workload_start_ns,2618.8
ftrk_b1,cell_area_um2,1.27961e+06
ftrk_b1,core_area_um2,4.22534e+06
ftrk_b1,die_area_um2,4.31673e+06
ftrk_b1,excepted_endpoints,2690
ftrk_b1,exceptions,11
ftrk_b1,hold_slack_ns,0.0484
ftrk_b1,max_delays_ns,7.5
ftrk_b1,period_ns,7.5
ftrk_b1,power_mw,103.078
ftrk_b1,setup_slack_ns,0.097142
ftrk_b1,synth_cells,48105
ftrk_b1,timed_endpoints,41661
ftrk_b1,wire_length_um,4.33444e+06
ftrk_revb,bench_band_corners_per_lane,69.333
ftrk_revb,bench_batch_cycles_max,274
ftrk_revb,bench_idle_end_ns,302611
ftrk_revb,bench_idle_start_ns,2611.3
ftrk_revb,bench_workload_end_ns,471031
ftrk_revb,bench_workload_start_ns,2618.8
ftrk_revb,cell_area_um2,1.27961e+06
ftrk_revb,core_area_um2,4.22534e+06
ftrk_revb,die_area_um2,4.31673e+06
ftrk_revb,excepted_endpoints,2682
ftrk_revb,exceptions,11
ftrk_revb,hold_slack_ns,0.048374
ftrk_revb,max_delays_ns,7.5
ftrk_revb,period_ns,7.5
ftrk_revb,power_mw,101.006
ftrk_revb,setup_slack_ns,0.097605
ftrk_revb,synth_cells,49346
ftrk_revb,timed_endpoints,41555
ftrk_revb,wire_length_um,4.30718e+06
