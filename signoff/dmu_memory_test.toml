include = "signoff/dmu_memory_test.limits.toml"
design = "build/dmu_memory_test/design.json"

# Release 1.5's sources with the register-file test, their synthesis and layout, all under one
# folder
[vars]
memory_test = "build/dmu_memory_test"

[files]
synth = "$memory_test/synth/dmu.v"
def = "$memory_test/layout/6_final.def"
gds = "$memory_test/layout/6_final.gds"

# Release 1.5's ports, pins and outline
# The level takes release 1.5's slot in the top, so its ports, pin places and order and its
# outline are release 1.5's, and its LEF is the same. Cells, wires and the clock tree are its own.
[frozen]
start = "build/dmu_low_power/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level replaces release 1.5 in the same slot of the top, whose floorplan and wiring to the block stay as they are; only what lies inside the outline may differ"

# Table reads, counted at the macros against the requests' nonzero multiplier digits
# It binds into the design, which the design's own bench may not do.
[[extra_bench]]
top = "dmu_tb"
files = ["$memory_test/src/tb/dmu_model_pkg.sv", "$memory_test/src/tb/dmu_tb.sv", "$memory_test/src/tb/dmu_read_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_f5 +seed=8", "+test=random +seed=11"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The register-file model with faults that the bench can set, which only this level names. With
# no fault set it behaves as models/fakeregfile_64x64.sv.
[[macro]]
name = "fakeregfile_64x64"
model = ["memory_test/fakeregfile_64x64.sv"]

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
from = ["u_counters.request", "u_ring.acknowledge", "u_ring.lane_enable", "u_ring.test_request"]
reason = "the counter handshake's request and acknowledge, each lane enable bit and the test request cross through their own two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_counters.held_jobs", "u_counters.held_exceptions", "u_counters.held_lane", "u_counters.held_test_done", "u_counters.held_test_fail"]
to = ["u_ring.snapshot_jobs", "u_ring.snapshot_exceptions", "u_ring.snapshot_lane", "u_ring.snapshot_test_done", "u_ring.snapshot_test_fail"]
reason = "the holding registers, the lane field's and the test's among them, stay still while the synchronized request is high, and the snapshot's clock gate opens only on that request"

# Output structure
[[allow]]
what = "constant_output"
names = ["res_product[1]"]
reason = "the product's sign nibble is C (1100) or D (1101), or zero after an exception, so its bit 1 is always 0"

# Hand-off views of the level, committed and rebuilt by make dmu_memory_test-views
[[rebuilt]]
committed = "views/dmu_memory_test/dmu.lef"
built = "$memory_test/views/dmu.lef"

[[rebuilt]]
committed = "views/dmu_memory_test/dmu_*.lib"
built = "$memory_test/views/dmu_*.lib"

# The level's own faults, each one rule of the register-file test broken
[[fault]]
patch = "memory_test/faults/drain_skips_request.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "memory_test/faults/done_held.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "memory_test/faults/load_zero_kept.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "memory_test/faults/one_background.patch"
build = "make dmu_memory_test-src"
fails = "bench"

# The low-power level's faults, each one gating rule broken
[[fault]]
patch = "power/faults/read_gate_late.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "power/faults/write_gate_on_read.patch"
build = "make dmu_memory_test-src"
fails = "bench"

# ECO 2's rules, ECO 1's field and the review cases of the release, under all four patches
[[fault]]
patch = "tests/faults/eco2_jobs_count_exceptions.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_zero_update_clears.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_update_misses_bit4.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_lane_field_dropped.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_snapshot_lane_reset.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_slot_r1.patch"
build = "make dmu_memory_test-src"
fails = "bench"

# The level's patch rewrites the lines of the table's loads that review case r2's patch edits, so
# that case is planted again after it, with the same rule broken
[[fault]]
patch = "memory_test/faults/stall_word_r2.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/back_to_back_r3.patch"
build = "make dmu_memory_test-src"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_reset_r4.patch"
build = "make dmu_memory_test-src"
fails = "bench"

# Own checks on the level's layout, each on a damaged copy of its input
# A build of four levels is too large for sign-off to copy whole into a fault's copy, so each
# fault names the built files over 1 MB that it reads beyond the run's own.
[[fault]]
name = "memory_test_broken_chain"
build = "make dmu_memory_test-run-plant-fault FAULT=broken_chain"
command = "make dmu_memory_test-run-scan-shift SCAN_STAGE=6_final"
says = "SCAN FAIL"

[[fault]]
name = "memory_test_flipped_macro"
build = "make dmu_memory_test-run-plant-fault FAULT=flipped_macro"
command = "make dmu_memory_test-run-check-floorplan-defs"
says = "orientation MY"
needs = ["build/dmu_memory_test/layout/2_3_scan_swap.def", "build/dmu_memory_test/layout/3_3_place_detail.def"]

[[fault]]
name = "memory_test_untapped_row"
build = "make dmu_memory_test-run-plant-fault FAULT=untapped_row"
command = "make dmu_memory_test-run-check-floorplan-defs"
says = "every row within 30 um of a tap"
needs = ["build/dmu_memory_test/layout/2_3_scan_swap.def", "build/dmu_memory_test/layout/3_3_place_detail.def"]

[[fault]]
name = "memory_test_shifted_pair"
build = "make dmu_memory_test-run-plant-fault FAULT=shifted_pair"
command = "make dmu_memory_test-run-check-floorplan-defs"
says = "lane 2 pair on the centre line"
needs = ["build/dmu_memory_test/layout/2_3_scan_swap.def", "build/dmu_memory_test/layout/3_3_place_detail.def"]

[[fault]]
name = "memory_test_all_slvt"
build = "make dmu_memory_test-run-plant-fault FAULT=all_slvt"
command = "make dmu_memory_test-run-check-vt VT_DEF=build/dmu_memory_test/layout/6_final.def"
says = "FAIL SLVT share"

[[fault]]
name = "memory_test_no_clock_tree"
build = "make dmu_memory_test-run-plant-fault FAULT=no_clock_tree"
command = "make dmu_memory_test-run-check-clock CLOCK_DEF=build/dmu_memory_test/layout/6_final.def CLOCK_SPEF=build/dmu_memory_test/views/dmu.spef"
says = "FAIL no clock tree"
needs = ["build/dmu_memory_test/layout/3_3_place_detail.def", "build/dmu_memory_test/views/dmu.spef"]

[[fault]]
name = "memory_test_lane4_accumulator"
build = "make dmu_memory_test-run-plant-fault FAULT=lane4_accumulator"
command = "make dmu_memory_test-run-loop-report LOOP_DEF=build/dmu_memory_test/layout/6_final.def LOOP_SPEF=build/dmu_memory_test/views/dmu.spef"
says = "FAIL lane 4"
needs = ["build/dmu_memory_test/views/dmu.spef"]

[[fault]]
name = "memory_test_removed_spares"
build = "make dmu_memory_test-run-plant-fault FAULT=removed_spares"
command = "make dmu_memory_test-run-check-floorplan-defs"
says = "lane 2 has a spare group within"
needs = ["build/dmu_memory_test/layout/2_3_scan_swap.def", "build/dmu_memory_test/layout/3_3_place_detail.def"]
