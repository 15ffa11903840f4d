# Detailed route and the antenna check

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 5_1_grt
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Only a design that meets timing nearly on its global routes goes on. Global routing has
# already stopped on any overflow.
estimate_parasitics -global_routing
foreach corner $corners {
  set slack [worst_slack -max -scene $corner]
  if {$slack < $route_entry_slack} {
    error [format "setup slack %.1f ps at the %s corner is below %.1f ps: not routed" $slack $corner $route_entry_slack]
  }
}

detailed_route -output_drc [report_path 5_2_route_drc] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max
set route_violations [detailed_route -check_only]
if {$route_violations > 0} {
  error "$route_violations routing violations are left"
}

# Antennas
# The kit's technology LEF has no antenna rules, so the check has nothing to find and no
# repair runs. The check stays, so that a rule set with antenna values is seen at once.
set antenna_violations [check_antennas -report_file [report_path 5_2_route_antenna]]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}

save_stage 5_2_route

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage_timing 5_2_route
