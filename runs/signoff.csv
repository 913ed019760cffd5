name,figure,value
acc_drain,bench_border_latency_cycles,6
acc_drain,bench_psum_beats_per_cycle,4
acc_drain,bench_release_latency_cycles,24
acc_drain,bench_results_per_cycle,4
acc_drain,cell_area_um2,4080.2
acc_drain,core_area_um2,8681.63
acc_drain,die_area_um2,9088.82
acc_drain,excepted_endpoints,0
acc_drain,exceptions,4
acc_drain,hold_slack_ns,0.009927
acc_drain,period_ns,0.937
acc_drain,power_mw,14.6656
acc_drain,setup_slack_ns,0.031254
acc_drain,synth_cells,18730
acc_drain,timed_endpoints,22204
acc_drain,wire_length_um,172281
acc_drain_1_1,bench_border_latency_cycles,6
acc_drain_1_1,bench_psum_beats_per_cycle,4
acc_drain_1_1,bench_release_latency_cycles,24
acc_drain_1_1,bench_results_per_cycle,4
acc_drain_1_1,cell_area_um2,4107.96
acc_drain_1_1,core_area_um2,8681.63
acc_drain_1_1,die_area_um2,9088.82
acc_drain_1_1,excepted_endpoints,0
acc_drain_1_1,exceptions,4
acc_drain_1_1,hold_slack_ns,0.009932
acc_drain_1_1,period_ns,0.937
acc_drain_1_1,power_mw,14.6659
acc_drain_1_1,setup_slack_ns,0.031254
acc_drain_1_1,synth_cells,18730
acc_drain_1_1,timed_endpoints,22204
acc_drain_1_1,wire_length_um,172434
acc_drain_1_2,bench_border_latency_cycles,6
acc_drain_1_2,bench_psum_beats_per_cycle,4
acc_drain_1_2,bench_release_latency_cycles,24
acc_drain_1_2,bench_results_per_cycle,4
acc_drain_1_2,cell_area_um2,4107.96
acc_drain_1_2,core_area_um2,8681.63
acc_drain_1_2,die_area_um2,9088.82
acc_drain_1_2,excepted_endpoints,0
acc_drain_1_2,exceptions,4
acc_drain_1_2,hold_slack_ns,0.010037
acc_drain_1_2,period_ns,0.937
acc_drain_1_2,power_mw,14.6685
acc_drain_1_2,setup_slack_ns,0.031254
acc_drain_1_2,synth_cells,18700
acc_drain_1_2,timed_endpoints,22204
acc_drain_1_2,wire_length_um,172772
acc_drain_1_3,bench_border_latency_cycles,6
acc_drain_1_3,bench_psum_beats_per_cycle,4
acc_drain_1_3,bench_release_latency_cycles,24
acc_drain_1_3,bench_results_per_cycle,4
acc_drain_1_3,cell_area_um2,4107.96
acc_drain_1_3,core_area_um2,8681.63
acc_drain_1_3,die_area_um2,9088.82
acc_drain_1_3,excepted_endpoints,0
acc_drain_1_3,exceptions,4
acc_drain_1_3,hold_slack_ns,0.010037
acc_drain_1_3,period_ns,0.937
acc_drain_1_3,power_mw,11.7974
acc_drain_1_3,setup_slack_ns,0.031254
acc_drain_1_3,synth_cells,18700
acc_drain_1_3,timed_endpoints,22204
acc_drain_1_3,wire_length_um,172772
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
acc_slice_1_1,bench_border_latency_cycles,6
acc_slice_1_1,bench_psum_beats_per_cycle,4
acc_slice_1_1,bench_release_latency_cycles,24
acc_slice_1_1,bench_results_per_cycle,4
acc_slice_1_1,cell_area_um2,3691.25
acc_slice_1_1,core_area_um2,11562.2
acc_slice_1_1,die_area_um2,12036.5
acc_slice_1_1,excepted_endpoints,0
acc_slice_1_1,exceptions,4
acc_slice_1_1,hold_slack_ns,0.012858
acc_slice_1_1,period_ns,0.937
acc_slice_1_1,power_mw,77.4936
acc_slice_1_1,setup_slack_ns,0.0167
acc_slice_1_1,synth_cells,15086
acc_slice_1_1,timed_endpoints,24704
acc_slice_1_1,wire_length_um,189338
acc_slice_1_3,bench_border_latency_cycles,6
acc_slice_1_3,bench_psum_beats_per_cycle,4
acc_slice_1_3,bench_release_latency_cycles,24
acc_slice_1_3,bench_results_per_cycle,4
acc_slice_1_3,cell_area_um2,3691.25
acc_slice_1_3,core_area_um2,11562.2
acc_slice_1_3,die_area_um2,12036.5
acc_slice_1_3,excepted_endpoints,0
acc_slice_1_3,exceptions,4
acc_slice_1_3,hold_slack_ns,0.012858
acc_slice_1_3,period_ns,0.937
acc_slice_1_3,power_mw,31.4688
acc_slice_1_3,setup_slack_ns,0.0167
acc_slice_1_3,synth_cells,15086
acc_slice_1_3,timed_endpoints,24704
acc_slice_1_3,wire_length_um,189338
huia_acc,bench_border_latency_cycles,6
huia_acc,bench_psum_beats_per_cycle,4
huia_acc,bench_release_latency_cycles,24
huia_acc,bench_results_per_cycle,4
huia_acc,cell_area_um2,1860.73
huia_acc,core_area_um2,73962.1
huia_acc,die_area_um2,75658
huia_acc,excepted_endpoints,368
huia_acc,exceptions,22
huia_acc,hold_slack_ns,0.004928
huia_acc,max_delays_ns,16.813
huia_acc,period_ns,0.937
huia_acc,power_mw,329.16
huia_acc,setup_slack_ns,0.063748
huia_acc,synth_cells,3605
huia_acc,timed_endpoints,9662
huia_acc,wire_length_um,279928
huia_acc_1_1,bench_border_latency_cycles,6
huia_acc_1_1,bench_psum_beats_per_cycle,4
huia_acc_1_1,bench_release_latency_cycles,24
huia_acc_1_1,bench_results_per_cycle,4
huia_acc_1_1,cell_area_um2,1883.59
huia_acc_1_1,core_area_um2,73962.1
huia_acc_1_1,die_area_um2,75658
huia_acc_1_1,excepted_endpoints,368
huia_acc_1_1,exceptions,22
huia_acc_1_1,hold_slack_ns,0.004928
huia_acc_1_1,max_delays_ns,16.813
huia_acc_1_1,period_ns,0.937
huia_acc_1_1,power_mw,329.162
huia_acc_1_1,setup_slack_ns,0.063748
huia_acc_1_1,synth_cells,3605
huia_acc_1_1,timed_endpoints,9662
huia_acc_1_1,wire_length_um,280040
huia_acc_1_2,bench_border_latency_cycles,6
huia_acc_1_2,bench_psum_beats_per_cycle,4
huia_acc_1_2,bench_release_latency_cycles,24
huia_acc_1_2,bench_results_per_cycle,4
huia_acc_1_2,cell_area_um2,1883.59
huia_acc_1_2,core_area_um2,73962.1
huia_acc_1_2,die_area_um2,75658
huia_acc_1_2,excepted_endpoints,368
huia_acc_1_2,exceptions,22
huia_acc_1_2,hold_slack_ns,0.004931
huia_acc_1_2,max_delays_ns,16.813
huia_acc_1_2,period_ns,0.937
huia_acc_1_2,power_mw,329.158
huia_acc_1_2,setup_slack_ns,0.063755
huia_acc_1_2,synth_cells,3605
huia_acc_1_2,timed_endpoints,9662
huia_acc_1_2,wire_length_um,280040
huia_acc_1_3,bench_border_latency_cycles,6
huia_acc_1_3,bench_psum_beats_per_cycle,4
huia_acc_1_3,bench_release_latency_cycles,24
huia_acc_1_3,bench_results_per_cycle,4
huia_acc_1_3,cell_area_um2,1883.59
huia_acc_1_3,core_area_um2,73962.1
huia_acc_1_3,die_area_um2,75658
huia_acc_1_3,excepted_endpoints,368
huia_acc_1_3,exceptions,22
huia_acc_1_3,hold_slack_ns,0.004928
huia_acc_1_3,max_delays_ns,16.813
huia_acc_1_3,period_ns,0.937
huia_acc_1_3,power_mw,142.19
huia_acc_1_3,setup_slack_ns,0.063748
huia_acc_1_3,synth_cells,3605
huia_acc_1_3,timed_endpoints,9662
huia_acc_1_3,wire_length_um,280040
huia_acc_1_4,bench_border_latency_cycles,6
huia_acc_1_4,bench_psum_beats_per_cycle,4
huia_acc_1_4,bench_release_latency_cycles,24
huia_acc_1_4,bench_results_per_cycle,4
huia_acc_1_4,cell_area_um2,1872.89
huia_acc_1_4,core_area_um2,73962.1
huia_acc_1_4,die_area_um2,75658
huia_acc_1_4,excepted_endpoints,368
huia_acc_1_4,exceptions,22
huia_acc_1_4,hold_slack_ns,0.014562
huia_acc_1_4,max_delays_ns,16.813
huia_acc_1_4,period_ns,0.937
huia_acc_1_4,power_mw,142.298
huia_acc_1_4,setup_slack_ns,0.01336
huia_acc_1_4,synth_cells,3611
huia_acc_1_4,timed_endpoints,9670
huia_acc_1_4,wire_length_um,276478
