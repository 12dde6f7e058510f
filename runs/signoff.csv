name,figure,value
esw,bench_latency_cycles,19
esw,bench_parser_beats_per_kcycle,1000
esw,cell_area_um2,6548.83
esw,core_area_um2,34129.8
esw,die_area_um2,35768.4
esw,excepted_endpoints,480
esw,exceptions,18
esw,hold_slack_ns,0.003643
esw,max_delays_ns,13.56
esw,period_ns,1
esw,power_mw,77.9465
esw,setup_slack_ns,0.110016
esw,synth_cells,23302
esw,timed_endpoints,46816
esw,wire_length_um,397215
