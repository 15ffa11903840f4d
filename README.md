# dmu: decimal multiply unit

The decimal multiply unit multiplies a packed-decimal field of up to 31 digits by one of up to
15 digits and returns the 47-digit packed product with its sign, zero and data-exception flags.
Five lanes each build the nine multiples of their multiplicand into a table held in two 64x64
two-port register files, then add one table word per multiplier digit into a carry-save decimal
accumulator. A lane finishes a multiply every 16 cycles, so the unit takes a request every 3.2
cycles. It is hardened in ASAP7 at 900 MHz as one flat macro, `dmu`, in a 4:1 strip between the
load-store unit (north, requests) and the store queue (south, results). A 1,000 MHz grade of the
same function fits the same slot, and a compact derivative fits a slot 15.7% shorter in a strip
of the same height. ECO 2 changes two rules of the derivative in its metal layers alone, a
low-power derivative gates the register files' clocks in ECO 2's slot, and a memory test
derivative adds a built-in test of the register files, started and read over the ring, in the
low-power derivative's slot.

![Placed layout: five lanes with their register-file pairs flush with the north edge, lanes 0 and 1 west of the centre column that holds the front end and collector](doc/images/dmu_placed.png)

## Status

**Release 1.6, which adds the memory test derivative, `dmu_memory_test`, to release 1.5
(commit 54f0ec7).** Release 1.5 added the low-power derivative, `dmu_low_power`, release 1.4
(d8536d3) ECO 2 on the compact derivative, `dmu_compact_eco2`,
release 1.3 (623f3e3) the compact derivative `dmu_compact`, release 1.2
(9ec3a0b) the 1,000 MHz grade `dmu_1000`, and release 1.1 (3df2fe4) ECO 1, `dmu_eco1`, to release
1.0 (3780f09), `dmu`. The design has five lanes, the count whose first synthesis comes nearest the
size estimate. The RTL is frozen as of commit 6859f21, which fixed the outline at 239.76 x 59.94 um
(222 rows of 4,440 sites, 14,371 um2), and `rtl/` keeps it. Each later function change is a patch
applied to a copy: ECO 1 (the lane of the last product in ring bits 7:5) in `eco/`, ECO 2 (the
job counter counts products only, and an update that would disable every lane is dropped) in
`eco/eco2`, the low-power derivative's clock gates in `power/`, and the memory test in
`memory_test/`.

The compact derivative is release 1.1's function at 900 MHz laid out anew in 202.122 x 59.94 um
(12,115.2 um2, which release 1.1's netlist fills to 63.0%), with release 1.1's ports and pin sides,
pins of its own, and 437 spare cells for metal-only changes. ECO 2 is made on the derivative's
routed database with seven of those spares and 17 rerouted nets, in metal and vias alone: no cell
is added, moved or resized, and only M1 to M4 and V1 to V3 change (`eco2.mk`, `flow/eco2`).

The low-power derivative is release 1.4's function, pins and outline with each register file's
`wclk` gated by its write enable and its `rclk` by its read enable, 20 clock gates in all, laid out
anew with a clock-tree stage of its own (`low_power.mk`, `flow/low_power`). Sign-off puts it at
66.69 mW on the workload against release 1.4's 85.75 mW (goal 72.9 mW), and the project's idle
check (`make idle-power-compare`) at 27.45 mW with both clocks running and no request, against
release 1.4's 76.22 mW (target 30 mW).

The memory test derivative is release 1.5 with a sequencer in the centre column and a stage in
each lane that run March C- with two data backgrounds over all ten register files when ring bit
72 is set, and report done and a fail flag for each file in ring bits 73 to 83 (the ring grows
from 72 to 84 bits). A test holds requests off for 1,318 cycles with one job in flight (goal
2,048). Sign-off puts the level at 66.21 mW on the workload and the idle check at 27.44 mW
(`memory_test.mk`, `memory_test/`).

`make signoff` on a clean clone of commit 9708d0a rebuilt the seven levels to GDS in 134
minutes and gave **SIGNOFF PASS** on `signoff/dmu_memory_test.toml`, `signoff/dmu.toml`,
`signoff/dmu_eco1.toml`, `signoff/dmu_1000.toml`, `signoff/dmu_compact.toml`,
`signoff/dmu_compact_eco2.toml` and `signoff/dmu_low_power.toml` (32, 31, 32, 32, 32, 32 and 32
checks passed), and the project's own checks passed on the seven layouts. The final DEFs of
releases 1.0 to 1.5 came out byte for byte as before. `signoff run signoff/dmu_memory_test.toml
--release` on the same build gave **SIGNOFF PASS** (32 checks, the record among them). CI runs its
22 steps in four groups side by side; clean-clone trials passed them in 23 min 53 s (3204c78 with
the four groups) and 21 min 32 s (2aeb5c9), where the former three groups took 25 min 24 s
(`doc/build.rst`). The release notes (`doc/release.rst`)
list the views, the figures, what is open and what was not checked for each release.

Open: the four-state check in the reset order outside the power-up rule stays in
`signoff/pending` as pessimism, and the weaknesses listed in the release notes.

## Targets

| Target | Specification | Measured by |
|---|---|---|
| Core clock `clk` | 1,111 ps at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty (the grade: 1,000 ps) | sign-off slack, func mode |
| Hold | met at SS and FF, 8 ps uncertainty | sign-off slack, func and shift |
| `ring_clk` and scan shift | 10 ns, asynchronous to `clk` | sign-off slack |
| Accumulate loop | one cycle, no multicycle path | `make loop-report` |
| Throughput, latency | one multiply per 16 cycles per lane, 3.2 cycles at the block; at most 32 cycles | bench `test=workload`, `test=latency` |
| Size | about 48,000 cells (an estimate, ceiling 96,000), two 64x64 SRAMs a lane | synthesis, sign-off size |
| Vt mix | SLVT at most 25% of cells | `make check-vt` |
| Outline | 4:1, 53% at RTL freeze; the derivative at most 12,130 um2 and 59.93 to 59.95 um tall | sign-off goals, `make check-floorplan` |
| Layers | M1 to M7 signals, M8 and M9 power | sign-off routing |
| Static IR drop | at most 2% of 0.63 V per rail (12.6 mV), SRAMs at 2.5 mW | sign-off ir, typical corner |
| DRC and LVS | no class beyond a stock block's | sign-off drc, lvs |
| Scan | full scan, balanced chains that never mix clocks | `make scan-shift` |

## Results by level

Figures come from the sign-off reports of `make signoff` on the clean clones of 94400a2 and, for
`dmu_memory_test`, 9708d0a, whose final DEFs equal those of each level's release, and from each level's run record for the
loop report and the flow. Setup is given for register paths and for paths to the outputs, in ps.

| Level (release) | Setup at SS, register / output | Setup at FF, register / output | Hold at FF / SS | Loop, worst lane: setup at SS / hold at FF | Power (typical) | Drop, worse rail | SLVT | Cells, synthesized / placed | Outline (um) |
|---|---|---|---|---|---|---|---|---|---|
| `dmu` (1.0) | +181.8 / +342.7 | +397.3 / +450.4 | +9.7 / +30.6 | +524.2 / +18.6 | 85.7 mW | 11.5 mV, 1.65% | 1.0% | 31,552 / 36,093 | 239.76 x 59.94 |
| `dmu_eco1` (1.1) | +181.8 / +318.1 | +396.9 / +438.3 | +9.7 / +30.6 | +524.1 / +18.6 | 85.7 mW | 11.5 mV, 1.65% | 1.0% | 31,540 / 36,142 | 239.76 x 59.94 |
| `dmu_1000` (1.2), 1,000 ps | +90.5 / +183.4 | +287.1 / +309.1 | +10.0 / +31.3 | +379.4 / +20.2 | 94.8 mW | 10.9 mV, 1.56% of 0.7 V | 1.6% | 31,787 / 36,679 | 239.76 x 59.94 |
| `dmu_compact` (1.3) | +126.1 / +163.5 | +401.9 / +366.5 | +10.3 / +30.8 | +525.5 / +22.3 | 85.75 mW | 9.75 mV, 1.39% of 0.7 V | 1.3% | 31,540 / 36,370 | 202.122 x 59.94 |
| `dmu_compact_eco2` (1.4) | +126.1 / +164.1 | +401.6 / +367.1 | +10.3 / +31.0 | +525.5 / +22.3 | 85.75 mW | 9.75 mV, 1.39% of 0.7 V | 1.3% | the derivative's 36,370 cells | 202.122 x 59.94 |
| `dmu_low_power` (1.5) | +164.5 / +251.4 | +400.0 / +409.5 | +9.9 / +26.5 | +529.6 / +20.2 | 66.69 mW, idle 27.45 mW | 7.29 mV, 1.04% of 0.7 V | 1.1% | 31,612 / 36,804 | 202.122 x 59.94 |
| `dmu_memory_test` (1.6) | +152.6 / +259.3 | +402.2 / +414.6 | +6.8 / +30.5 | +517.6 / +24.3 | 66.21 mW, idle 27.44 mW | 7.32 mV, 1.05% of 0.7 V | 0.5% | 32,467 / 37,241 | 202.122 x 59.94 |

At every level: shift mode and `ring_clk` met with margin, 15.98 and 3.196 cycles of interval and
31 cycles of latency on the bench, no DRC marker beyond a stock block's classes on sign-off's
sampled windows, the LVS check (the GDS's metal and vias traced to every pin, each cell held to
its library layout, with no device extraction, since ASAP7 has no LVS deck), port skew within
sign-off's bar, and rebuilt views equal to the committed ones with a trial top that routes all 437
signal pins. The grade and the two compact levels are signed off against 1.8% of the 0.7 V at
which sign-off computes the drop (12.6 mV), release 1.0 and 1.1 against 2%.

| Level | Scan chains | Change against its start | Views |
|---|---|---|---|
| `dmu` | eight of 969, ring chain of 144 | | `views/` |
| `dmu_eco1` | four of 970, four of 971, ring of 147 | 52 cells added, 3 removed, 0 moved, 102 nets rerouted; ports, pins, placement and tree kept | `views/eco1` |
| `dmu_1000` | as `dmu_eco1` | release 1.1's ports, pins, pin order and outline, laid out anew | `views/dmu_1000`, LEF equal to release 1.1's |
| `dmu_compact` | four of 982, four of 983, ring of 151, with the spare flops | release 1.1's ports; pins and outline its own | `views/dmu_compact` |
| `dmu_compact_eco2` | as `dmu_compact` | 0 cells added, removed, resized or moved, 17 nets rerouted, 7 spares used; M1 to M4 and V1 to V3 changed, V4 to M9 and the base layers kept | `views/dmu_compact_eco2`, LEF equal to the derivative's |
| `dmu_low_power` | as `dmu_compact` | release 1.4's ports, pins, pin order and outline, laid out anew with 20 register-file clock gates | `views/dmu_low_power`, LEF equal to release 1.4's |
| `dmu_memory_test` | eight of 1,000, ring of 175 | release 1.5's ports, pins, pin order and outline, laid out anew with the register-file test; ring of 84 bits | `views/dmu_memory_test`, LEF equal to release 1.5's |

Paths through the register files rest on their typical-only timing view, and their power on
the 2.5 mW that the specification gives (2.78 mW in the grade), so those figures are estimates.
The four-lane design that came first is kept in the run records as history (runs 1 to 5).

## Test

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench with coverage and mutants on the sources of every level, and the review faults,
synthesis and placement with the placed-design check, equivalence, the early sign-off run and the
floorplan check on the levels that are laid out anew, in groups side by side, and closes with a
line of passed and failed steps. `doc/build.rst` gives the steps and groups, the other make
targets and the order of `make signoff`.

## Sign-off and tools

Sign-off runs on `signoff`, the machine's sign-off command, which the project needs and does not
contain. Synthesis, layout, simulation and equivalence run on the tools named in `tools/`, whose
`README.rst` also gives their versions and the step each one runs. OpenROAD draws the pictures
and runs the floorplan checks, KLayout merges the GDS, and Verilator runs the bench inside the
sign-off command. The process kit is ASAP7 as installed with the flow scripts
(`$FLOW_HOME/platforms/asap7`).

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, handshakes, ring registers and resets, as seen from outside
- `doc/integration.rst`: what chip integration needs, and what each hand-off view holds
- `doc/build.rst`: building and checking, with the make targets, CI and `make signoff`
- `doc/release.rst`: the release notes
- `doc/design_review.rst`: the review findings and the test that covers each
- `runs/README.rst`: the table of layout runs, with a record of each run that decided something
  beside it in `runs/`
- `tools/README.rst`: the tools, their versions and the step each one runs
- `views/`: the committed LEF abstract and Liberty models, with ECO 1's under `views/eco1/`, the
  1,000 MHz grade's under `views/dmu_1000/`, the compact derivative's under `views/dmu_compact/`,
  ECO 2's under `views/dmu_compact_eco2/`, the low-power derivative's under
  `views/dmu_low_power/` and the memory test derivative's under `views/dmu_memory_test/`
- `eco/`: the RTL and testbench patches of ECO 1, and ECO 2's in `eco/eco2/`
- `power/`: the low-power derivative's RTL patch and its planted faults
- `memory_test/`: the memory test derivative's RTL and bench patches, its register-file model
  with faults, its four-state bench and its planted faults
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`)
