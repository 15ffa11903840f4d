include = "signoff/dmu_low_power.limits.toml"
design = "build/dmu_low_power/design.json"

# Release 1.4's sources with the gated register-file clocks, their synthesis and layout, all under
# one folder
[vars]
low_power = "build/dmu_low_power"

[files]
synth = "$low_power/synth/dmu.v"
def = "$low_power/layout/6_final.def"
gds = "$low_power/layout/6_final.gds"

# Release 1.4's ports, pins and outline
# The level takes release 1.4's slot in the top, so its ports, pin places and order and its
# outline are release 1.4's, and its LEF is the same. Cells, wires and the clock tree are its own.
[frozen]
start = "build/dmu_compact_eco2/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level replaces release 1.4 in the same slot of the top, whose floorplan and wiring to the block stay as they are; only what lies inside the outline may differ"

# Table reads, counted at the macros against the requests' nonzero multiplier digits
# It binds into the design, which the design's own bench may not do.
[[extra_bench]]
top = "dmu_tb"
files = ["$low_power/src/tb/dmu_model_pkg.sv", "$low_power/src/tb/dmu_tb.sv", "$low_power/src/tb/dmu_read_check.sv"]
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
from = ["u_counters.held_jobs", "u_counters.held_exceptions", "u_counters.held_lane"]
to = ["u_ring.snapshot_jobs", "u_ring.snapshot_exceptions", "u_ring.snapshot_lane"]
reason = "the holding registers, the lane field's among them, stay still while the synchronized request is high, and the snapshot's clock gate opens only on that request"

# Output structure
[[allow]]
what = "constant_output"
names = ["res_product[1]"]
reason = "the product's sign nibble is C (1100) or D (1101), or zero after an exception, so its bit 1 is always 0"

# Hand-off views of the level, committed and rebuilt by make dmu_low_power-views
[[rebuilt]]
committed = "views/dmu_low_power/dmu.lef"
built = "$low_power/views/dmu.lef"

[[rebuilt]]
committed = "views/dmu_low_power/dmu_*.lib"
built = "$low_power/views/dmu_*.lib"

# The level's own faults, each one gating rule broken, caught by the unchanged bench
[[fault]]
patch = "power/faults/read_gate_late.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "power/faults/write_gate_on_read.patch"
build = "make dmu_low_power-src"
fails = "bench"

# ECO 2's rules, ECO 1's field and the review cases of the release, under all three patches
[[fault]]
patch = "tests/faults/eco2_jobs_count_exceptions.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_zero_update_clears.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_update_misses_bit4.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_lane_field_dropped.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_snapshot_lane_reset.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_slot_r1.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_word_r2.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/back_to_back_r3.patch"
build = "make dmu_low_power-src"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_reset_r4.patch"
build = "make dmu_low_power-src"
fails = "bench"

# Own checks on the level's layout, each on a damaged copy of its input
# A build of four levels is too large for sign-off to copy whole into a fault's copy, so each
# fault names the built files over 1 MB that it reads beyond the run's own.
[[fault]]
name = "low_power_broken_chain"
build = "make dmu_low_power-run-plant-fault FAULT=broken_chain"
command = "make dmu_low_power-run-scan-shift SCAN_STAGE=6_final"
says = "SCAN FAIL"

[[fault]]
name = "low_power_flipped_macro"
build = "make dmu_low_power-run-plant-fault FAULT=flipped_macro"
command = "make dmu_low_power-run-check-floorplan-defs"
says = "orientation MY"
needs = ["build/dmu_low_power/layout/2_3_scan_swap.def", "build/dmu_low_power/layout/3_3_place_detail.def"]

[[fault]]
name = "low_power_untapped_row"
build = "make dmu_low_power-run-plant-fault FAULT=untapped_row"
command = "make dmu_low_power-run-check-floorplan-defs"
says = "every row within 30 um of a tap"
needs = ["build/dmu_low_power/layout/2_3_scan_swap.def", "build/dmu_low_power/layout/3_3_place_detail.def"]

[[fault]]
name = "low_power_shifted_pair"
build = "make dmu_low_power-run-plant-fault FAULT=shifted_pair"
command = "make dmu_low_power-run-check-floorplan-defs"
says = "lane 2 pair on the centre line"
needs = ["build/dmu_low_power/layout/2_3_scan_swap.def", "build/dmu_low_power/layout/3_3_place_detail.def"]

[[fault]]
name = "low_power_all_slvt"
build = "make dmu_low_power-run-plant-fault FAULT=all_slvt"
command = "make dmu_low_power-run-check-vt VT_DEF=build/dmu_low_power/layout/6_final.def"
says = "FAIL SLVT share"

[[fault]]
name = "low_power_no_clock_tree"
build = "make dmu_low_power-run-plant-fault FAULT=no_clock_tree"
command = "make dmu_low_power-run-check-clock CLOCK_DEF=build/dmu_low_power/layout/6_final.def CLOCK_SPEF=build/dmu_low_power/views/dmu.spef"
says = "FAIL no clock tree"
needs = ["build/dmu_low_power/layout/3_3_place_detail.def", "build/dmu_low_power/views/dmu.spef"]

[[fault]]
name = "low_power_lane4_accumulator"
build = "make dmu_low_power-run-plant-fault FAULT=lane4_accumulator"
command = "make dmu_low_power-run-loop-report LOOP_DEF=build/dmu_low_power/layout/6_final.def LOOP_SPEF=build/dmu_low_power/views/dmu.spef"
says = "FAIL lane 4"
needs = ["build/dmu_low_power/views/dmu.spef"]

[[fault]]
name = "low_power_removed_spares"
build = "make dmu_low_power-run-plant-fault FAULT=removed_spares"
command = "make dmu_low_power-run-check-floorplan-defs"
says = "lane 2 has a spare group within"
needs = ["build/dmu_low_power/layout/2_3_scan_swap.def", "build/dmu_low_power/layout/3_3_place_detail.def"]
