name,figure,value
esw,bench_latency_cycles,19
esw,bench_parser_beats_per_kcycle,1000
esw,cell_area_um2,5961.09
esw,core_area_um2,34129.8
esw,die_area_um2,35768.4
esw,excepted_endpoints,480
esw,exceptions,18
esw,hold_slack_ns,0.017018
esw,max_delays_ns,13.56
esw,period_ns,1
esw,power_mw,73.709
esw,setup_slack_ns,0.142079
esw,synth_cells,23311
esw,timed_endpoints,47018
esw,wire_length_um,436064
esw-trial,bench_latency_cycles,19
esw-trial,bench_parser_beats_per_kcycle,1000
esw-trial,cell_area_um2,5961.09
esw-trial,core_area_um2,34129.8
esw-trial,die_area_um2,35768.4
esw-trial,excepted_endpoints,480
esw-trial,exceptions,18
esw-trial,hold_slack_ns,0.017086
esw-trial,max_delays_ns,13.56
esw-trial,period_ns,1
esw-trial,power_mw,73.7212
esw-trial,setup_slack_ns,0.140679
esw-trial,synth_cells,23375
esw-trial,timed_endpoints,47022
esw-trial,wire_length_um,436623
