name,figure,value
esw,bench_latency_cycles,20
esw,bench_parser_beats_per_kcycle,1000
esw,cell_area_um2,5832.55
esw,core_area_um2,34129.8
esw,die_area_um2,35768.4
esw,excepted_endpoints,487
esw,exceptions,19
esw,hold_slack_ns,0.015092
esw,max_delays_ns,13.86
esw,period_ns,1
esw,power_mw,73.7409
esw,setup_slack_ns,0.138445
esw,synth_cells,23545
esw,timed_endpoints,47060
esw,wire_length_um,474540
esw-compact,bench_latency_cycles,20
esw-compact,bench_parser_beats_per_kcycle,1000
esw-compact,cell_area_um2,5838.5
esw-compact,core_area_um2,26160
esw-compact,die_area_um2,27597
esw-compact,excepted_endpoints,487
esw-compact,exceptions,19
esw-compact,hold_slack_ns,0.012172
esw-compact,max_delays_ns,13.86
esw-compact,period_ns,1
esw-compact,power_mw,73.2673
esw-compact,setup_slack_ns,0.1326
esw-compact,synth_cells,23545
esw-compact,timed_endpoints,47068
esw-compact,wire_length_um,382139
esw-compact-trial,bench_latency_cycles,20
esw-compact-trial,bench_parser_beats_per_kcycle,1000
esw-compact-trial,cell_area_um2,5838.5
esw-compact-trial,core_area_um2,26160
esw-compact-trial,die_area_um2,27597
esw-compact-trial,excepted_endpoints,487
esw-compact-trial,exceptions,19
esw-compact-trial,hold_slack_ns,0.012127
esw-compact-trial,max_delays_ns,13.86
esw-compact-trial,period_ns,1
esw-compact-trial,power_mw,73.283
esw-compact-trial,setup_slack_ns,0.13251
esw-compact-trial,synth_cells,23550
esw-compact-trial,timed_endpoints,47072
esw-compact-trial,wire_length_um,382818
esw-loop-length,bench_latency_cycles,19
esw-loop-length,bench_parser_beats_per_kcycle,1000
esw-loop-length,cell_area_um2,5961.09
esw-loop-length,core_area_um2,34129.8
esw-loop-length,die_area_um2,35768.4
esw-loop-length,excepted_endpoints,480
esw-loop-length,exceptions,18
esw-loop-length,hold_slack_ns,0.017018
esw-loop-length,max_delays_ns,13.56
esw-loop-length,period_ns,1
esw-loop-length,power_mw,73.7104
esw-loop-length,setup_slack_ns,0.142054
esw-loop-length,synth_cells,23344
esw-loop-length,timed_endpoints,47018
esw-loop-length,wire_length_um,436379
esw-trial,bench_latency_cycles,20
esw-trial,bench_parser_beats_per_kcycle,1000
esw-trial,cell_area_um2,5832.55
esw-trial,core_area_um2,34129.8
esw-trial,die_area_um2,35768.4
esw-trial,excepted_endpoints,487
esw-trial,exceptions,19
esw-trial,hold_slack_ns,0.015088
esw-trial,max_delays_ns,13.86
esw-trial,period_ns,1
esw-trial,power_mw,73.7547
esw-trial,setup_slack_ns,0.137376
esw-trial,synth_cells,23550
esw-trial,timed_endpoints,47064
esw-trial,wire_length_um,475194
