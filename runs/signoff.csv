name,figure,value
tmu,bench_extractors,5
tmu,bench_rows_per_cycle,1.323
tmu,bench_workload_end_ns,8877
tmu,bench_workload_start_ns,4877
tmu,cell_area_um2,11694.7
tmu,core_area_um2,335398
tmu,die_area_um2,338000
tmu,excepted_endpoints,920
tmu,exceptions,8
tmu,hold_slack_ns,-0.047875
tmu,max_delays_ns,3.5
tmu,period_ns,1
tmu,power_mw,333.038
tmu,setup_slack_ns,-0.309248
tmu,sustained_rate_ratio,1.134
tmu,synth_cells,40203
tmu,timed_endpoints,78658
tmu,wire_length_um,1.98778e+06
tmu_slice,bench_extractors,5
tmu_slice,bench_rows_per_cycle,1.326
tmu_slice,bench_workload_end_ns,8885
tmu_slice,bench_workload_start_ns,4885
tmu_slice,cell_area_um2,4691.98
tmu_slice,core_area_um2,16933.6
tmu_slice,die_area_um2,17536.5
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.004283
tmu_slice,period_ns,1
tmu_slice,power_mw,37.6588
tmu_slice,setup_slack_ns,0.042843
tmu_slice,synth_cells,22932
tmu_slice,timed_endpoints,26578
tmu_slice,wire_length_um,301389
