name,figure,value
dmu,bench_lane_interval_cycles,15.98
dmu,bench_latency_cycles,31
dmu,cell_area_um2,4903.94
dmu,core_area_um2,11780.9
dmu,die_area_um2,11780.9
dmu,excepted_endpoints,288
dmu,exceptions,9
dmu,hold_slack_ns,0.008669
dmu,max_delays_ns,1.111
dmu,period_ns,1.111
dmu,power_mw,68.7672
dmu,setup_slack_ns,0.079285
dmu,synth_cells,25950
dmu,timed_endpoints,27950
dmu,wire_length_um,201128
