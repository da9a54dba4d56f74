name,figure,value
tmu_slice,bench_extractors,5
tmu_slice,bench_rows_per_cycle,1.323
tmu_slice,bench_workload_end_ns,8877
tmu_slice,bench_workload_start_ns,4877
tmu_slice,cell_area_um2,4691.98
tmu_slice,core_area_um2,16933.6
tmu_slice,die_area_um2,17536.5
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.004283
tmu_slice,period_ns,1
tmu_slice,power_mw,37.6617
tmu_slice,setup_slack_ns,0.042843
tmu_slice,synth_cells,22932
tmu_slice,timed_endpoints,26578
tmu_slice,wire_length_um,301389
