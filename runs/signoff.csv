name,figure,value
qm_slice,bench_bist_cycles,5130
qm_slice,bench_dequeue_latency_max,6
qm_slice,bench_dequeue_per_kcycle,1000
qm_slice,bench_enqueue_per_kcycle,1000
qm_slice,bench_sweep_interval_max,646
qm_slice,cell_area_um2,12067.7
qm_slice,core_area_um2,27224.6
qm_slice,die_area_um2,27956.8
qm_slice,excepted_endpoints,0
qm_slice,exceptions,9
qm_slice,hold_slack_ns,0.006166
qm_slice,period_ns,1.176
qm_slice,power_mw,45.802
qm_slice,setup_slack_ns,0.013034
qm_slice,synth_cells,77213
qm_slice,timed_endpoints,75498
qm_slice,wire_length_um,634153
qm_top,bench_bist_cycles,5130
qm_top,bench_dequeue_latency_max,6
qm_top,bench_dequeue_per_kcycle,1000
qm_top,bench_enqueue_per_kcycle,1000
qm_top,bench_sweep_interval_max,646
qm_top,cell_area_um2,4018.76
qm_top,core_area_um2,298196
qm_top,die_area_um2,300814
qm_top,excepted_endpoints,352
qm_top,exceptions,15
qm_top,hold_slack_ns,-0.004417
qm_top,max_delays_ns,1.176
qm_top,period_ns,1.176
qm_top,power_mw,379.761
qm_top,setup_slack_ns,0.005073
qm_top,synth_cells,17278
qm_top,timed_endpoints,26333
qm_top,wire_length_um,590227
