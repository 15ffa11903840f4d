# Result port, south edge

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

# Outputs
set result_outputs [get_ports {res_valid res_product res_zero res_exception res_tag}]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Ready
set_input_delay {*}$outside -max $input_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
