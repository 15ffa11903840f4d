include = "signoff/dmu.limits.toml"
design = "design.json"

# The layout folder may point at a saved copy of a run (-D layout=...)
[vars]
layout = "build/layout"

[files]
synth = "build/synth/dmu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Table reads, counted at the macros against the requests' nonzero multiplier digits
# It binds into the design, which the design's own bench may not do.
[[extra_bench]]
top = "dmu_tb"
files = ["tb/dmu_model_pkg.sv", "tb/dmu_tb.sv", "tb/dmu_read_check.sv"]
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
from = ["u_counters.held_jobs", "u_counters.held_exceptions"]
to = ["u_ring.snapshot_jobs", "u_ring.snapshot_exceptions"]
reason = "the holding registers stay still while the synchronized request is high, and the snapshot's clock gate opens only on that request"

# Output structure
[[allow]]
what = "constant_output"
names = ["res_product[1]"]
reason = "the product's sign nibble is C (1100) or D (1101), or zero after an exception, so its bit 1 is always 0"

# Hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/dmu.lef"
built = "build/views/dmu.lef"

[[rebuilt]]
committed = "views/dmu_*.lib"
built = "build/views/dmu_*.lib"

# Review cases, each caught by its bench test
[[fault]]
patch = "tests/faults/stall_slot_r1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_word_r2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/back_to_back_r3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_reset_r4.patch"
fails = "bench"

# Own checks, each on a damaged copy of its input
# A build of four levels is too large for sign-off to copy whole into a fault's copy, so each
# fault names the built files over 1 MB that it reads beyond the run's own.
[[fault]]
name = "flipped_macro"
build = "make plant-fault FAULT=flipped_macro"
command = "make check-floorplan-defs"
says = "orientation MY"
needs = ["build/layout/2_3_scan_swap.def", "build/layout/3_3_place_detail.def"]

[[fault]]
name = "untapped_row"
build = "make plant-fault FAULT=untapped_row"
command = "make check-floorplan-defs"
says = "every row within 30 um of a tap"
needs = ["build/layout/2_3_scan_swap.def", "build/layout/3_3_place_detail.def"]

[[fault]]
name = "shifted_pair"
build = "make plant-fault FAULT=shifted_pair"
command = "make check-floorplan-defs"
says = "lane 2 pair on the centre line"
needs = ["build/layout/2_3_scan_swap.def", "build/layout/3_3_place_detail.def"]

[[fault]]
name = "broken_chain"
build = "make plant-fault FAULT=broken_chain"
command = "make scan-shift SCAN_STAGE=6_final"
says = "SCAN FAIL"

[[fault]]
name = "lost_valid_reset"
build = "make plant-fault FAULT=lost_valid_reset"
command = "make xcheck"
says = "res_valid is"

[[fault]]
name = "all_slvt"
build = "make plant-fault FAULT=all_slvt"
command = "make check-vt VT_DEF=build/layout/6_final.def"
says = "FAIL SLVT share"

[[fault]]
name = "no_clock_tree"
build = "make plant-fault FAULT=no_clock_tree"
command = "make check-clock CLOCK_DEF=build/layout/6_final.def CLOCK_SPEF=build/views/dmu.spef"
says = "FAIL no clock tree"
needs = ["build/layout/3_3_place_detail.def", "build/views/dmu.spef"]

[[fault]]
name = "lane4_accumulator"
build = "make plant-fault FAULT=lane4_accumulator"
command = "make loop-report LOOP_DEF=build/layout/6_final.def LOOP_SPEF=build/views/dmu.spef"
says = "FAIL lane 4"
needs = ["build/views/dmu.spef"]
