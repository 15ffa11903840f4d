# Global route on M2 to M7 and timing repair on its parasitics

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 4_3_cts_repair
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -verbose -congestion_report_file [report_path 5_1_grt_congestion]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_routed

# Repair at both corners, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_path 5_1_grt_congestion]

estimate_parasitics -global_routing
report_stage_timing 5_1_grt

save_stage 5_1_grt
