name,figure,value
esw,bench_latency_cycles,19
esw,bench_parser_beats_per_kcycle,1000
esw,cell_area_um2,5806.14
esw,core_area_um2,34129.8
esw,die_area_um2,35768.4
esw,excepted_endpoints,480
esw,exceptions,18
esw,hold_slack_ns,0.015332
esw,max_delays_ns,13.56
esw,period_ns,1
esw,power_mw,73.33
esw,setup_slack_ns,0.108031
esw,synth_cells,23311
esw,timed_endpoints,46874
esw,wire_length_um,430078
