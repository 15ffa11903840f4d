include = "signoff/dmu.limits.toml"
design = "design.json"

# The layout folder may point at a saved copy of a run (-D layout=...)
[vars]
layout = "build/layout"

[files]
synth = "build/synth/dmu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
from = ["u_counters.held_jobs", "u_counters.held_exceptions"]
to = ["u_ring.snapshot_jobs", "u_ring.snapshot_exceptions"]
reason = "the holding registers stay still while the synchronized request is high, and the snapshot's clock gate opens only on that request"

# Output structure
[[allow]]
what = "constant_output"
names = ["res_product[1]"]
reason = "the product's sign nibble is C (1100) or D (1101), or zero after an exception, so its bit 1 is always 0"
