# Request port, north edge

# Budgets
# Shift mode gives every port 4 ns each way.
if {$::sdc_mode eq "shift"} {
  set input_budget 4000
  set output_budget 4000
} else {
  set input_budget 445
  set output_budget 500
}
set outside [at_mean_arrival clk]

# Inputs
set request_inputs [get_ports {req_valid req_multiplicand req_multiplicand_len req_multiplier req_multiplier_len req_tag}]
set_input_delay {*}$outside -max $input_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Ready
set_output_delay {*}$outside -max $output_budget [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]
