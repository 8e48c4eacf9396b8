name,figure,value
helicon_bf,bench_cycles,33492
helicon_bf,bench_output_interval_cycles,128
helicon_bf,bench_window_latency_cycles,432
helicon_bf,cell_area_um2,15495.3
helicon_bf,core_area_um2,27209.8
helicon_bf,die_area_um2,28695.3
helicon_bf,excepted_endpoints,4
helicon_bf,exceptions,6
helicon_bf,hold_slack_ns,0.011916
helicon_bf,latency_over_five_intervals_cycles,-208
helicon_bf,max_delays_ns,0.8928
helicon_bf,period_ns,0.8928
helicon_bf,power_mw,73.2121
helicon_bf,setup_slack_ns,0.025091
helicon_bf,synth_cells,81743
helicon_bf,timed_endpoints,72147
helicon_bf,wire_length_um,522618
helicon_bf_eco,bench_cycles,33492
helicon_bf_eco,bench_output_interval_cycles,128
helicon_bf_eco,bench_window_latency_cycles,432
helicon_bf_eco,cell_area_um2,15351
helicon_bf_eco,core_area_um2,27209.8
helicon_bf_eco,die_area_um2,28695.3
helicon_bf_eco,excepted_endpoints,4
helicon_bf_eco,exceptions,6
helicon_bf_eco,hold_slack_ns,0.007517
helicon_bf_eco,latency_over_five_intervals_cycles,-208
helicon_bf_eco,max_delays_ns,0.8928
helicon_bf_eco,period_ns,0.8928
helicon_bf_eco,power_mw,85.7549
helicon_bf_eco,setup_slack_ns,0.021821
helicon_bf_eco,synth_cells,83071
helicon_bf_eco,timed_endpoints,71701
helicon_bf_eco,wire_length_um,512469
