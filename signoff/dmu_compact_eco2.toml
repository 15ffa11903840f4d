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
# The change routes on M2 to M4. Its pins are reached through V1 and its rerouted nets ran on
# M2 to M4 before, so M1 to M4 and V1 to V3 may change. The signal layers above, their vias and
# the supply layers are held.
[frozen]
start = "build/dmu_compact/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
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

# The ECO's own targets, on the frozen figures
# No cell is added, removed, resized or moved: every function cell is a spare.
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

# Rerouted: the seven spare outputs' new nets, the five ring bits' and the two counter flops'
# outputs and the inverted capture net, which each gain a load or swap one, and the two groups'
# tie nets, which lose the inputs that the spares take over.
[[goal]]
figure = "nets_rerouted"
max = 17

# Hand-off views of the ECO, committed and rebuilt by make dmu_compact_eco2-views
[[rebuilt]]
committed = "views/dmu_compact_eco2/dmu.lef"
built = "$eco2/views/dmu.lef"

[[rebuilt]]
committed = "views/dmu_compact_eco2/dmu_*.lib"
built = "$eco2/views/dmu_*.lib"

# ECO 2's own faults, each one rule undone, caught by the patched bench
[[fault]]
patch = "tests/faults/eco2_jobs_count_exceptions.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_zero_update_clears.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_update_misses_bit4.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

# ECO 1's field dropped, and the review cases of the release, under both patches
[[fault]]
patch = "tests/faults/eco1_lane_field_dropped.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_snapshot_lane_reset.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_slot_r1.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_word_r2.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/back_to_back_r3.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_reset_r4.patch"
build = "make dmu_compact_eco2-src"
fails = "bench"

# Own checks on the ECO's layout, each on a damaged copy of its input
# Each fault names the built files over 1 MB that it reads beyond the run's own.
[[fault]]
name = "eco2_broken_chain"
build = "make dmu_compact_eco2-run-plant-fault FAULT=broken_chain"
command = "make dmu_compact_eco2-run-scan-shift"
says = "SCAN FAIL"

# Row D2: a used spare left off the list
[[fault]]
name = "eco2_unlisted_spare"
build = "make dmu_compact_eco2-run-plant-fault FAULT=unlisted_spare"
command = "make dmu_compact_eco2-run-check-floorplan-final"
says = "on their group's tie net"

[[fault]]
name = "eco2_all_slvt"
build = "make dmu_compact_eco2-run-plant-fault FAULT=all_slvt"
command = "make dmu_compact_eco2-run-check-vt"
says = "FAIL SLVT share"

[[fault]]
name = "eco2_lane4_accumulator"
build = "make dmu_compact_eco2-run-plant-fault FAULT=lane4_accumulator"
command = "make dmu_compact_eco2-run-loop-report"
says = "FAIL lane 4"
needs = ["build/dmu_compact_eco2/views/dmu.spef"]
