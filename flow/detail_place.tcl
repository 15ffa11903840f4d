# Timing-driven global placement, electrical repair and legal placement

set ::env(STAGE_INPUT) 3_2_scan_stitch
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Placement
# Starts from the first placement, which the chains were stitched to.
global_placement -timing_driven -skip_initial_place -density $place_density

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report_dir [file join $::env(LAYOUT_DIR) reports]
file mkdir $report_dir
set report [open [file join $report_dir 3_3_place_detail.rpt] w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pins slew cap fanout} -digits 1 >> [file join $report_dir 3_3_place_detail.rpt]
report_design_area >> [file join $report_dir 3_3_place_detail.rpt]

save_stage 3_3_place_detail
