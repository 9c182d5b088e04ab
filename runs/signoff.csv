name,figure,value
tru_slice,bench_arm_latency_cycles,7
tru_slice,bench_capture_end_ns,85387
tru_slice,bench_capture_rate_permille,1000
tru_slice,bench_capture_start_ns,75377
tru_slice,bench_drain_cycles_per_record,13.83
tru_slice,bench_drain_end_ns,448639
tru_slice,bench_drain_start_ns,163039
tru_slice,bench_mark_latency_cycles,6
tru_slice,cell_area_um2,425535
tru_slice,core_area_um2,2.0043e+06
tru_slice,die_area_um2,2.02857e+06
tru_slice,die_area_vs_outline,0.995741
tru_slice,excepted_endpoints,0
tru_slice,exceptions,5
tru_slice,hold_slack_ns,0.017301
tru_slice,period_ns,8.333
tru_slice,power_mw,63.2938
tru_slice,setup_slack_ns,0.957139
tru_slice,synth_cells,16050
tru_slice,timed_endpoints,17502
tru_slice,wire_length_um,1.53909e+06
tru_top,bench_arm_latency_cycles,7
tru_top,bench_capture_end_ns,85387
tru_top,bench_capture_rate_permille,1000
tru_top,bench_capture_start_ns,75377
tru_top,bench_drain_cycles_per_record,13.83
tru_top,bench_drain_end_ns,448639
tru_top,bench_drain_start_ns,163039
tru_top,bench_mark_latency_cycles,6
tru_top,cell_area_um2,672086
tru_top,core_area_um2,1.0082e+07
tru_top,die_area_um2,1.01637e+07
tru_top,excepted_endpoints,13358
tru_top,exceptions,20
tru_top,hold_slack_ns,0.092231
tru_top,max_delays_ns,48.333
tru_top,period_ns,8.333
tru_top,power_mw,311.318
tru_top,setup_slack_ns,1.27975
tru_top,synth_cells,21021
tru_top,timed_endpoints,58042
tru_top,wire_length_um,2.67443e+06
