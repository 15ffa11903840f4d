# Configuration ring, west edge, 4 ns each way in every mode

set outside [at_mean_arrival ring_clk]

# Inputs
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

# Output
set_output_delay {*}$outside -max 4000 [get_ports ring_out]
set_output_delay {*}$outside -min 0 [get_ports ring_out]
