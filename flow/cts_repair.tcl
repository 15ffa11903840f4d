# Timing repair behind the clock tree, at the slow and the fast corner

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 4_2_scan_order
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

# Setup first, then hold with a margin at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_3_cts_repair

save_stage 4_3_cts_repair
