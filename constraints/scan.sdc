# Scan ports, west edge
# Chains 0 to 7 hold clk registers and chain 8 the ring_clk registers.

# Budgets
# Shift mode gives every port 4 ns each way.
if {$::sdc_mode eq "shift"} {
  set input_budget 4000
  set output_budget 4000
} else {
  set input_budget 445
  set output_budget 500
}
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $input_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $output_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Ring chain
set_input_delay {*}$ring_outside -max $input_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $output_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Scan enable
# It reaches the scan flops and clock gates of both domains, so it is timed against each clock.
set_input_delay {*}$core_outside -max $input_budget -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max $input_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
