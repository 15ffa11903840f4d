include = "signoff/dmu_eco1.limits.toml"
design = "build/eco1/design.json"

# The ECO's patched copy, synthesis and layout, all under one folder
[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/dmu.v"
def = "$eco/layout/6_final.def"
gds = "$eco/layout/6_final.gds"

# The release's final layout as the start
# The three gates that drove the ring register's bits 7:5 lose their loads when those bits take
# the lane field, and the ECO removes them. The clock tree keeps its cells and places, and gains
# only the 15 new flops as sinks of existing leaves.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_55630_", "_55631_", "_55632_", "u_collector.output_lane*", "u_counters.lane_seen*", "u_counters.last_lane*", "u_counters.held_lane*", "u_ring.snapshot_lane*"]
reason = "the three NOR gates that loaded zeros into ring bits 7:5 at a capture have no load once the lane field drives those bits, and are swept; the 15 flops of the lane field are new sinks on existing clock-tree leaves"

# Table reads, counted at the macros against the requests' nonzero multiplier digits
# It binds into the design, which the design's own bench may not do.
[[extra_bench]]
top = "dmu_tb"
files = ["$eco/src/tb/dmu_model_pkg.sv", "$eco/src/tb/dmu_tb.sv", "$eco/src/tb/dmu_read_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_f5 +seed=8", "+test=random +seed=11"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's flops are scan flops stitched by the ECO stage"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

# Between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.request", "u_ring.acknowledge", "u_ring.lane_enable"]
reason = "the counter handshake's request and acknowledge, and each lane enable bit, cross through their own two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_counters.held_jobs", "u_counters.held_exceptions", "u_counters.held_lane"]
to = ["u_ring.snapshot_jobs", "u_ring.snapshot_exceptions", "u_ring.snapshot_lane"]
reason = "the holding registers, the lane field's among them, stay still while the synchronized request is high, and the snapshot's clock gate opens only on that request"

# Output structure
[[allow]]
what = "constant_output"
names = ["res_product[1]"]
reason = "the product's sign nibble is C (1100) or D (1101), or zero after an exception, so its bit 1 is always 0"

# The ECO's own targets, on the frozen figures
# Added: 15 scan flops and the 21 gates that the compare copies from the patched synthesis,
# and up to 2 hold buffers on each of the 12 new or changed register inputs and scan hops
# that cross clock-tree leaves.
[[goal]]
figure = "cells_added"
max = 60

# Removed: only the three swept gates.
[[goal]]
figure = "cells_removed"
max = 3

# No start cell moves or changes size: the ECO places new cells in free sites only.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Rerouted: the new cells' nets, the reused nets that gain a load, the four clock-tree leaves
# that gain flops and the scan links that are cut, about 80 in all, with room for the hold
# buffers' nets.
[[goal]]
figure = "nets_rerouted"
max = 120

# Hand-off views of the ECO, committed and rebuilt by make eco1-views
[[rebuilt]]
committed = "views/eco1/dmu.lef"
built = "$eco/views/dmu.lef"

[[rebuilt]]
committed = "views/eco1/dmu_*.lib"
built = "$eco/views/dmu_*.lib"

# The ECO's own fault: its field dropped from the capture
[[fault]]
patch = "tests/faults/eco1_lane_field_dropped.patch"
build = "make eco1-src"
fails = "bench"

# Row E5: a snapshot lane bit that the ring reset reaches only during a copy
[[fault]]
patch = "tests/faults/eco1_snapshot_lane_reset.patch"
build = "make eco1-src"
fails = "bench"

# Review cases of the release, planted under the ECO's patch and caught by the patched bench
[[fault]]
patch = "tests/faults/stall_slot_r1.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_word_r2.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/back_to_back_r3.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_reset_r4.patch"
build = "make eco1-src"
fails = "bench"

# Own checks on the ECO's layout, each on a damaged copy of its input
[[fault]]
name = "eco_broken_chain"
build = "make eco1-run-plant-fault FAULT=broken_chain"
command = "make eco1-run-scan-shift"
says = "SCAN FAIL"
