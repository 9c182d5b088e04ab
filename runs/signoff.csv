name,figure,value
tru_slice,bench_arm_latency_cycles,7
tru_slice,bench_capture_end_ns,85137
tru_slice,bench_capture_rate_permille,1000
tru_slice,bench_capture_start_ns,75127
tru_slice,bench_drain_end_ns,448389
tru_slice,bench_drain_start_ns,162789
tru_slice,bench_mark_latency_cycles,6
tru_slice,cell_area_um2,411549
tru_slice,core_area_um2,1.88079e+06
tru_slice,die_area_um2,1.90431e+06
tru_slice,excepted_endpoints,4
tru_slice,exceptions,6
tru_slice,hold_slack_ns,0.058018
tru_slice,period_ns,8.333
tru_slice,power_mw,61.5845
tru_slice,setup_slack_ns,0.641491
tru_slice,synth_cells,14734
tru_slice,timed_endpoints,16406
tru_slice,wire_length_um,1.43447e+06
