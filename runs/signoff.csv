name,figure,value
tru_slice,bench_arm_latency_cycles,8
tru_slice,bench_capture_end_ns,85387
tru_slice,bench_capture_rate_permille,1000
tru_slice,bench_capture_start_ns,75377
tru_slice,bench_drain_cycles_per_record,13.83
tru_slice,bench_drain_end_ns,448639
tru_slice,bench_drain_start_ns,163039
tru_slice,bench_mark_latency_cycles,6
tru_slice,cell_area_um2,422209
tru_slice,core_area_um2,2.0043e+06
tru_slice,die_area_um2,2.02857e+06
tru_slice,die_area_vs_outline,0.998877
tru_slice,excepted_endpoints,0
tru_slice,exceptions,5
tru_slice,hold_slack_ns,0.044289
tru_slice,period_ns,8.333
tru_slice,power_mw,63.1291
tru_slice,setup_slack_ns,1.31639
tru_slice,synth_cells,16050
tru_slice,timed_endpoints,17502
tru_slice,wire_length_um,1.53692e+06
tru_top,bench_arm_latency_cycles,8
tru_top,bench_capture_end_ns,85387
tru_top,bench_capture_rate_permille,1000
tru_top,bench_capture_start_ns,75377
tru_top,bench_drain_cycles_per_record,13.83
tru_top,bench_drain_end_ns,448639
tru_top,bench_drain_start_ns,163039
tru_top,bench_mark_latency_cycles,6
tru_top,cell_area_um2,677009
tru_top,core_area_um2,1.0082e+07
tru_top,die_area_um2,1.01637e+07
tru_top,excepted_endpoints,13378
tru_top,exceptions,20
tru_top,hold_slack_ns,0.09827
tru_top,max_delays_ns,48.333
tru_top,period_ns,8.333
tru_top,power_mw,311.153
tru_top,setup_slack_ns,1.13611
tru_top,synth_cells,21144
tru_top,timed_endpoints,58347
tru_top,wire_length_um,2.68865e+06
tru_top-eco2,bench_arm_latency_cycles,7
tru_top-eco2,bench_capture_end_ns,85387
tru_top-eco2,bench_capture_rate_permille,1000
tru_top-eco2,bench_capture_start_ns,75377
tru_top-eco2,bench_drain_cycles_per_record,13.83
tru_top-eco2,bench_drain_end_ns,448639
tru_top-eco2,bench_drain_start_ns,163039
tru_top-eco2,bench_mark_latency_cycles,6
tru_top-eco2,cell_area_um2,670595
tru_top-eco2,core_area_um2,1.0082e+07
tru_top-eco2,die_area_um2,1.01637e+07
tru_top-eco2,excepted_endpoints,13376
tru_top-eco2,exceptions,20
tru_top-eco2,hold_slack_ns,0.087918
tru_top-eco2,max_delays_ns,48.333
tru_top-eco2,period_ns,8.333
tru_top-eco2,power_mw,311.054
tru_top-eco2,setup_slack_ns,0.278967
tru_top-eco2,synth_cells,21129
tru_top-eco2,timed_endpoints,58123
tru_top-eco2,wire_length_um,2.72899e+06
