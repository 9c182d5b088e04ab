name,figure,value
tru_slice,bench_arm_latency_cycles,7
tru_slice,bench_capture_end_ns,85137
tru_slice,bench_capture_rate_permille,1000
tru_slice,bench_capture_start_ns,75127
tru_slice,bench_drain_end_ns,448389
tru_slice,bench_drain_start_ns,162789
tru_slice,bench_mark_latency_cycles,6
tru_slice,cell_area_um2,413712
tru_slice,core_area_um2,1.88079e+06
tru_slice,die_area_um2,1.90431e+06
tru_slice,excepted_endpoints,0
tru_slice,exceptions,5
tru_slice,hold_slack_ns,0.041582
tru_slice,period_ns,8.333
tru_slice,power_mw,61.8928
tru_slice,setup_slack_ns,0.644468
tru_slice,synth_cells,14734
tru_slice,timed_endpoints,16406
tru_slice,wire_length_um,1.44083e+06
tru_top,bench_arm_latency_cycles,7
tru_top,bench_capture_end_ns,85137
tru_top,bench_capture_rate_permille,1000
tru_top,bench_capture_start_ns,75127
tru_top,bench_drain_end_ns,448389
tru_top,bench_drain_start_ns,162789
tru_top,bench_mark_latency_cycles,6
tru_top,cell_area_um2,572282
tru_top,core_area_um2,9.39502e+06
tru_top,die_area_um2,9.47441e+06
tru_top,excepted_endpoints,11270
tru_top,exceptions,20
tru_top,hold_slack_ns,0.090485
tru_top,max_delays_ns,48.333
tru_top,period_ns,8.333
tru_top,power_mw,300.44
tru_top,setup_slack_ns,0.788735
tru_top,synth_cells,19728
tru_top,timed_endpoints,48670
tru_top,wire_length_um,2.56586e+06
