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
dmu_1000,bench_block_interval_cycles,3.196
dmu_1000,bench_lane_interval_cycles,15.98
dmu_1000,bench_latency_cycles,31
dmu_1000,cell_area_um2,5767.31
dmu_1000,core_area_um2,14371.2
dmu_1000,die_area_um2,14371.2
dmu_1000,excepted_endpoints,304
dmu_1000,exceptions,9
dmu_1000,hold_slack_ns,0.010039
dmu_1000,max_delays_ns,1
dmu_1000,period_ns,1
dmu_1000,power_mw,94.8244
dmu_1000,setup_slack_ns,0.090453
dmu_1000,synth_cells,31787
dmu_1000,timed_endpoints,33816
dmu_1000,wire_length_um,287079
dmu_compact,bench_block_interval_cycles,3.196
dmu_compact,bench_lane_interval_cycles,15.98
dmu_compact,bench_latency_cycles,31
dmu_compact,cell_area_um2,5777.65
dmu_compact,core_area_um2,12115.2
dmu_compact,die_area_um2,12115.2
dmu_compact,excepted_endpoints,304
dmu_compact,exceptions,9
dmu_compact,hold_slack_ns,0.010296
dmu_compact,max_delays_ns,1.111
dmu_compact,period_ns,1.111
dmu_compact,power_mw,85.7535
dmu_compact,setup_slack_ns,0.126054
dmu_compact,synth_cells,31540
dmu_compact,timed_endpoints,34016
dmu_compact,wire_length_um,271328
dmu_compact_eco2,bench_block_interval_cycles,3.196
dmu_compact_eco2,bench_lane_interval_cycles,15.98
dmu_compact_eco2,bench_latency_cycles,31
dmu_compact_eco2,cell_area_um2,5777.65
dmu_compact_eco2,core_area_um2,12115.2
dmu_compact_eco2,die_area_um2,12115.2
dmu_compact_eco2,excepted_endpoints,304
dmu_compact_eco2,exceptions,9
dmu_compact_eco2,hold_slack_ns,0.010296
dmu_compact_eco2,max_delays_ns,1.111
dmu_compact_eco2,period_ns,1.111
dmu_compact_eco2,power_mw,85.754
dmu_compact_eco2,setup_slack_ns,0.126053
dmu_compact_eco2,synth_cells,31608
dmu_compact_eco2,timed_endpoints,34016
dmu_compact_eco2,wire_length_um,271479
dmu_eco1,bench_block_interval_cycles,3.196
dmu_eco1,bench_lane_interval_cycles,15.98
dmu_eco1,bench_latency_cycles,31
dmu_eco1,cell_area_um2,5725.16
dmu_eco1,core_area_um2,14371.2
dmu_eco1,die_area_um2,14371.2
dmu_eco1,excepted_endpoints,304
dmu_eco1,exceptions,9
dmu_eco1,hold_slack_ns,0.009666
dmu_eco1,max_delays_ns,1.111
dmu_eco1,period_ns,1.111
dmu_eco1,power_mw,85.6719
dmu_eco1,setup_slack_ns,0.181793
dmu_eco1,synth_cells,31540
dmu_eco1,timed_endpoints,33816
dmu_eco1,wire_length_um,279020
dmu_low_power,bench_block_interval_cycles,3.196
dmu_low_power,bench_lane_interval_cycles,15.98
dmu_low_power,bench_latency_cycles,31
dmu_low_power,cell_area_um2,5811.17
dmu_low_power,core_area_um2,12115.2
dmu_low_power,die_area_um2,12115.2
dmu_low_power,excepted_endpoints,304
dmu_low_power,exceptions,9
dmu_low_power,hold_slack_ns,0.009879
dmu_low_power,max_delays_ns,1.111
dmu_low_power,period_ns,1.111
dmu_low_power,power_mw,66.6857
dmu_low_power,setup_slack_ns,0.164528
dmu_low_power,synth_cells,31612
dmu_low_power,timed_endpoints,34056
dmu_low_power,wire_length_um,272387
dmu_memory_test,bench_block_interval_cycles,3.196
dmu_memory_test,bench_lane_interval_cycles,15.98
dmu_memory_test,bench_latency_cycles,31
dmu_memory_test,bench_memory_test_cycles,1318
dmu_memory_test,cell_area_um2,5946.18
dmu_memory_test,core_area_um2,12115.2
dmu_memory_test,die_area_um2,12115.2
dmu_memory_test,excepted_endpoints,352
dmu_memory_test,exceptions,9
dmu_memory_test,hold_slack_ns,0.006844
dmu_memory_test,max_delays_ns,1.111
dmu_memory_test,period_ns,1.111
dmu_memory_test,power_mw,66.2116
dmu_memory_test,setup_slack_ns,0.152565
dmu_memory_test,synth_cells,32457
dmu_memory_test,timed_endpoints,34724
dmu_memory_test,wire_length_um,283606
