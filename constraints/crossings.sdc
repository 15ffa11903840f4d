# Clock domain crossings and asynchronous inputs

# Between clk and ring_clk
# The clocks are asynchronous, and every register path between them ends at a two-flop
# synchronizer or at a register that a synchronized handshake enables. We bound each path by
# one core period, so the synchronizer sees a settled value within one cycle, and drop the hold
# check, which has no meaning between unrelated clocks.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Each reset only clears its two-flop synchronizer, which releases on its own clock. The pin
# is bounded by one core period and has no hold check.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
