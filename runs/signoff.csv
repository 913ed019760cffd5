name,figure,value
acc_drain,bench_border_latency_cycles,6
acc_drain,bench_psum_beats_per_cycle,4
acc_drain,bench_release_latency_cycles,24
acc_drain,bench_results_per_cycle,4
acc_drain,cell_area_um2,4101.28
acc_drain,core_area_um2,8681.63
acc_drain,die_area_um2,9088.82
acc_drain,excepted_endpoints,0
acc_drain,exceptions,4
acc_drain,hold_slack_ns,0.012418
acc_drain,period_ns,0.937
acc_drain,power_mw,14.6674
acc_drain,setup_slack_ns,0.028441
acc_drain,synth_cells,18814
acc_drain,timed_endpoints,22200
acc_drain,wire_length_um,177121
acc_slice,bench_border_latency_cycles,6
acc_slice,bench_psum_beats_per_cycle,4
acc_slice,bench_release_latency_cycles,24
acc_slice,bench_results_per_cycle,4
acc_slice,cell_area_um2,3664.73
acc_slice,core_area_um2,11562.2
acc_slice,die_area_um2,12036.5
acc_slice,excepted_endpoints,0
acc_slice,exceptions,4
acc_slice,hold_slack_ns,0.010874
acc_slice,period_ns,0.937
acc_slice,power_mw,77.5758
acc_slice,setup_slack_ns,0.01489
acc_slice,synth_cells,15086
acc_slice,timed_endpoints,24704
acc_slice,wire_length_um,190336
