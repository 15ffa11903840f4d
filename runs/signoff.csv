name,figure,value
dmu,bench_block_interval_cycles,3.196
dmu,bench_lane_interval_cycles,15.98
dmu,bench_latency_cycles,31
dmu,cell_area_um2,5717.18
dmu,core_area_um2,14371.2
dmu,die_area_um2,14371.2
dmu,excepted_endpoints,292
dmu,exceptions,9
dmu,hold_slack_ns,0.009665
dmu,max_delays_ns,1.111
dmu,period_ns,1.111
dmu,power_mw,85.6591
dmu,setup_slack_ns,0.181793
dmu,synth_cells,31552
dmu,timed_endpoints,33756
dmu,wire_length_um,278482
