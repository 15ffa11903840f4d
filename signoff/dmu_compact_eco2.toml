include = "signoff/dmu_compact_eco2.limits.toml"
design = "build/dmu_compact_eco2/design.json"

# ECO 2's patched sources, their synthesis and the ECO's layout, all under one folder
[vars]
eco2 = "build/dmu_compact_eco2"

[files]
synth = "$eco2/synth/dmu.v"
def = "$eco2/layout/6_final.def"
gds = "$eco2/layout/6_final.gds"

# The derivative's final layout as the start
# Base layers as taped out: the change is made in metal and vias with the spare cells alone.
[frozen]
start = "build/dmu_compact/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the derivative's base layers are taped out, so every cell, fill included, keeps its place and master, and only the metal and via masks that the change routes on may differ"

[[extra_bench]]
top = "dmu_tb"
files = ["$eco2/src/tb/dmu_model_pkg.sv", "$eco2/src/tb/dmu_tb.sv", "$eco2/src/tb/dmu_read_check.sv"]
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO uses no spare flop, so the chains are the derivative's"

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

# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
