name,figure,value
utena_spm,bench_latency_cycles,17
utena_spm,bench_left_meps,265.3
utena_spm,bench_right_meps,265.3
utena_spm,cell_area_um2,10873
utena_spm,core_area_um2,141606
utena_spm,die_area_um2,148249
utena_spm,excepted_endpoints,220
utena_spm,exceptions,41
utena_spm,hold_slack_ns,0.008972
utena_spm,max_delays_ns,5.941
utena_spm,period_ns,0.941
utena_spm,power_mw,96.7533
utena_spm,setup_slack_ns,0.035559
utena_spm,synth_cells,59644
utena_spm,timed_endpoints,47952
utena_spm,wire_length_um,772719
utena_spm_eco,bench_latency_cycles,17
utena_spm_eco,bench_left_meps,265.3
utena_spm_eco,bench_right_meps,265.3
utena_spm_eco,cell_area_um2,10814.7
utena_spm_eco,core_area_um2,141606
utena_spm_eco,die_area_um2,148249
utena_spm_eco,excepted_endpoints,220
utena_spm_eco,exceptions,43
utena_spm_eco,hold_slack_ns,0.009925
utena_spm_eco,max_delays_ns,5.941
utena_spm_eco,period_ns,0.941
utena_spm_eco,power_mw,95.9848
utena_spm_eco,setup_slack_ns,0.033266
utena_spm_eco,synth_cells,59392
utena_spm_eco,timed_endpoints,47832
utena_spm_eco,wire_length_um,765563
utena_spm_fast,bench_latency_cycles,17
utena_spm_fast,bench_left_meps,280.9
utena_spm_fast,bench_right_meps,280.9
utena_spm_fast,cell_area_um2,11053.8
utena_spm_fast,core_area_um2,141606
utena_spm_fast,die_area_um2,148249
utena_spm_fast,excepted_endpoints,220
utena_spm_fast,exceptions,41
utena_spm_fast,hold_slack_ns,0.000767
utena_spm_fast,max_delays_ns,5.889
utena_spm_fast,period_ns,0.889
utena_spm_fast,power_mw,99.7668
utena_spm_fast,setup_slack_ns,0.010022
utena_spm_fast,synth_cells,61072
utena_spm_fast,timed_endpoints,47948
utena_spm_fast,wire_length_um,785344
utena_spm_wide,bench_latency_cycles,17
utena_spm_wide,bench_left_meps,265.3
utena_spm_wide,bench_right_meps,265.3
utena_spm_wide,cell_area_um2,10978.4
utena_spm_wide,core_area_um2,141172
utena_spm_wide,die_area_um2,148133
utena_spm_wide,excepted_endpoints,220
utena_spm_wide,exceptions,41
utena_spm_wide,hold_slack_ns,0.00536
utena_spm_wide,max_delays_ns,5.941
utena_spm_wide,period_ns,0.941
utena_spm_wide,power_mw,96.9503
utena_spm_wide,setup_slack_ns,0.024493
utena_spm_wide,synth_cells,59644
utena_spm_wide,timed_endpoints,47952
utena_spm_wide,wire_length_um,785161
