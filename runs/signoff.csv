name,figure,value
esw,bench_latency_cycles,19
esw,bench_parser_beats_per_kcycle,1000
esw,cell_area_um2,6586.7
esw,core_area_um2,34129.8
esw,die_area_um2,35768.4
esw,excepted_endpoints,480
esw,exceptions,18
esw,hold_slack_ns,0.002909
esw,max_delays_ns,13.56
esw,period_ns,1
esw,power_mw,75.0886
esw,setup_slack_ns,0.148176
esw,synth_cells,23283
esw,timed_endpoints,46834
esw,wire_length_um,395767
