# Decimal multiply unit, compact derivative, flat macro: the specification's limits
kind = "block"
kit = "asap7"

# Planned 48,000 cells; synthesis settings alone move the count by half
cells = 96000

# 2% of the slow-corner supply, 12.6 mV, as a share of the 0.7 V at which the drop is computed
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5

[timing]
# Crossings and asynchronous inputs settle within one core clock period
max_delay_ns = 1.111

# Core clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Configuration ring, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Drivers and loads, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Request and result ports; scan ports, where timed in func, alike
[[timing.port]]
name = ["req_*", "res_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# One result per 16 cycles per lane, sustained
[[goal]]
figure = "bench_lane_interval_cycles"
max = 16.0

# Five lanes: one result per 3.2 cycles at the block, sustained
[[goal]]
figure = "bench_block_interval_cycles"
max = 3.2

# At most 32 cycles from acceptance to result, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 32.0

# Shorter slot in the same strip: at least 63% starting utilization of release 1.1's netlist
[[goal]]
figure = "die_area_um2"
max = 12130.0

# The strip between the load-store unit and the store queue cannot grow in height
[[goal]]
figure = "die_height_um"
min = 59.93
max = 59.95
