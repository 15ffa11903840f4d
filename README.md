# dmu: decimal multiply unit

The decimal multiply unit multiplies a packed-decimal field of up to 31 digits by one of up to
15 digits and returns the 47-digit packed product with its sign, zero and data-exception flags.
Five lanes each build the nine multiples of their multiplicand into a table held in two 64x64
two-port register files, then add one table word per multiplier digit into a carry-save decimal
accumulator. A lane finishes a multiply every 16 cycles, so the unit takes a request every 3.2
cycles. It is hardened in ASAP7 at 900 MHz as one flat macro, `dmu`, in a 4:1 strip between the
load-store unit (north, requests) and the store queue (south, results). A 1,000 MHz grade of the
same function fits the same slot, and a compact derivative fits a slot 15.7% shorter in a strip
of the same height.

![Placed layout: five lanes with their register-file pairs flush with the north edge, lanes 0 and 1 west of the centre column that holds the front end and collector](doc/images/dmu_placed.png)

**Status: release 1.3, which adds the compact derivative `dmu_compact` to release 1.2 (commit
9ec3a0b), which added the 1,000 MHz grade to release 1.1 (commit 3df2fe4), which added ECO 1 to
release 1.0 (commit 3780f09).** The design has five lanes, the count whose first synthesis comes
nearest the size estimate. The RTL is frozen as of commit 6859f21, which fixed the outline at
239.76 x 59.94 um (222 rows of 4,440 sites, 14,371 um2); its RTL is that of 5100c36, and `rtl/`
keeps it. Release 1.1 adds ECO 1, the lane of the last product in ring bits 7:5, as patches in
`eco/` and an ECO stage (`flow/eco1.tcl`) on release 1.0's routed database.

`make signoff` on a clean clone of commit 9dec24f, placed where the lock check applies, rebuilt
release 1.0 and then ECO 1 and gave **SIGNOFF PASS** on both: `signoff/dmu.toml` and
`signoff/dmu_eco1.toml`, with the project's own checks passing on both layouts and
`signoff run signoff/dmu_eco1.toml --release` passing too. Release 1.0 was signed off the same
way on commit 15cd12d (`runs/11_release.rst`, `runs/12_eco1.rst`). The 1,000 MHz grade is
release 1.1's function synthesized and laid out anew for a 1.000 ns core clock in release 1.1's
outline and pins (`grade.mk`); a clean clone of fd14a66 gave SIGNOFF PASS on the three levels
(`runs/13_grade_1000.rst`).

The compact derivative is release 1.1's function at 900 MHz laid out anew in 202.122 x 59.94 um
(12,115.2 um2, which release 1.1's netlist fills to 63.0%), with release 1.1's ports and pin
sides, pins of its own, and 437 spare cells for metal-only changes (`compact.mk`,
`flow/dmu_compact.tcl`, `flow/compact`, `flow/spares.tcl`). `make signoff` on a clean clone of
commit 54e388a rebuilt the four levels and gave **SIGNOFF PASS** on `signoff/dmu.toml`,
`signoff/dmu_eco1.toml`, `signoff/dmu_1000.toml` and `signoff/dmu_compact.toml` (31, 32, 32 and
32 checks passed; the derivative's include lock, goals 6 of 6 items, frozen ports, record, rebuilt
and faults 14 of 14), and the own checks passed on the four layouts, eight each, in 74 minutes.
`signoff run signoff/dmu_compact.toml --release` on the same build gave **SIGNOFF PASS**
(`runs/14_compact.rst`). CI (`make ci`) passes its 17 steps in about 17 minutes on a clean clone.
Releases 1.0, 1.1 and 1.2 rebuilt to the same final DEFs as before. The release notes (`doc/release.rst`) list the views, the
figures, what is open and what was not checked for each release.

Open: the four-state check in the reset order outside the power-up rule stays in
`signoff/pending` as pessimism, and the weaknesses listed in the release notes.

## Targets and results

Release 1.0's figures come from the layout of run 9 as rebuilt from commit 15cd12d
(`runs/11_release.rst`), release 1.1's from the ECO 1 layout as rebuilt from commit 9dec24f
(`runs/12_eco1.rst`), the 1,000 MHz grade's from run 12 as rebuilt from commit fd14a66
(`runs/13_grade_1000.rst`), and the compact derivative's from run 15 as rebuilt from commit
54e388a (`runs/14_compact.rst`), unless the row names another run. The grade's and the
derivative's limits differ where their columns say so.

| Target | Specification | Release 1.0 (15cd12d) | Release 1.1 (9dec24f) | 1,000 MHz grade (fd14a66) | Compact derivative (54e388a) | Source |
|---|---|---|---|---|---|---|
| Core clock `clk` | 1,111 ps at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +181.8 ps | +181.8 ps; +716.7 ps at the ECO's registers | 1,000 ps: +90.5 ps | 1,111 ps: +126.1 ps | sign-off, func, SS; `make eco1-endpoints` |
| Hold | met at SS and FF, 8 ps uncertainty | +9.7 ps at FF, +30.6 ps at SS | the same; +13.2 ps at FF at the ECO's registers | +10.0 ps at FF, +31.3 ps at SS | +10.3 ps at FF, +30.8 ps at SS | sign-off, func and shift |
| `ring_clk` and scan shift | 10 ns, asynchronous to `clk` | met in both modes | met in both modes | met in both modes | met in both modes | sign-off slack |
| Accumulate loop | one cycle, no multicycle path | worst lane +524.2 ps setup at SS, +18.6 ps hold at FF | +524.1 ps, +18.6 ps | +379.4 ps, +20.2 ps | +525.5 ps, +22.3 ps | `make loop-report` |
| Throughput | one multiply per 16 cycles per lane, 3.2 cycles at the block | 15.98 and 3.196 cycles | 15.98 and 3.196 cycles | 15.98 and 3.196 cycles at 1.0 ns | 15.98 and 3.196 cycles | bench `test=workload` |
| Latency | at most 32 cycles | 31 cycles | 31 cycles | 31 cycles | 31 cycles | bench `test=latency` |
| Size | about 48,000 cells (an estimate), two 64x64 SRAMs a lane | 31,552 cells synthesized, 36,093 placed; ten SRAMs | 31,540 synthesized, 36,142 placed | 31,787 synthesized, 36,679 placed (ceiling 96,000) | 31,540 synthesized, 36,370 placed, 437 of them spares | synthesis, sign-off |
| ECO 1 change | ports, pins, pin order, outline and placement kept | | unchanged; 52 cells added, 3 removed, 0 moved, 102 nets rerouted | ports, pins, pin order and outline of release 1.1 kept; laid out anew | ports of release 1.1 kept; pins and outline its own | sign-off frozen and goals |
| Vt mix | SLVT at most 25% of cells | 1.0% | 1.0% | 1.6% | 1.3% | `make check-vt` |
| Outline | 4:1, 53% at RTL freeze, then 14,371.0 to 14,371.5 um2, 239.75 to 239.77 x 59.93 to 59.95 um | 14,371.2 um2, 239.76 x 59.94 um, 53.1% | the same | the same | at most 12,130 um2, 59.93 to 59.95 um tall: 12,115.2 um2, 202.122 x 59.94 um, 63.0% | sign-off goals, `make check-floorplan` |
| Layers | M1 to M7 signals, M8 and M9 power | as specified | as specified | as specified | as specified | sign-off routing |
| Static IR drop | at most 2% per rail, SRAMs at 2.5 mW | 1.65% (11.5 mV) at 85.7 mW | 1.65% (11.5 mV) at 85.7 mW | 1.56% (10.9 mV) at 94.8 mW, SRAMs at 2.78 mW; limit 1.8% of 0.7 V (12.6 mV) | 1.39% (9.75 mV) at 85.75 mW; limit 1.8% of 0.7 V (12.6 mV) | sign-off ir (typical corner) |
| DRC and LVS | no class beyond a stock block's | DRC: 0 violations in the sampled windows. LVS: the sign-off lvs check passes, which traces the GDS's metal and vias to every pin and holds each cell to its library layout, with no device extraction (ASAP7 has no LVS deck) | the same | the same | the same | sign-off drc, lvs |
| Scan | full scan, balanced chains that never mix clocks | eight chains of 969, ring chain of 144 | four chains of 970, four of 971, ring chain of 147 | four chains of 970, four of 971, ring chain of 147 | four chains of 982, four of 983, ring chain of 151, with the spare flops | `make scan-shift`, `make eco1-own-checks` |
| Port skew at SS | within sign-off's bar for each clock | `clk` 10.4 ps, `ring_clk` 18.0 ps | `clk` 10.8 ps, `ring_clk` 18.3 ps | `clk` 18.1 ps, `ring_clk` 4.1 ps | `clk` 9.4 ps, `ring_clk` 2.3 ps | sign-off clocks |
| Hand-off views | LEF and Liberty as built | rebuilt views equal the committed ones; a trial top routes all 437 signal pins with no violation | the same, for `views/eco1` | the same, for `views/dmu_1000`; its LEF equals release 1.1's below the title line | the same, for `views/dmu_compact`, with pins of its own | sign-off rebuilt, `make views-trial` |
| Hold buffers | as few as the clock tree allows | 1,883, against 5,751 with chains stitched by location | 1,899 | 1,592 at the clock tree's repair (1.1: 1,498 there) | 1,653 (1,201 at the clock tree's repair) | flow reports (`runs/09_scan_order.rst`, `runs/12_eco1.rst`) |

Paths through the register files rest on their typical-only timing view, and their power on
the 2.5 mW that the specification gives, so those figures are estimates. The four-lane design
that came first is kept in the run records as history (runs 1 to 5).

## Running it

The test command, which CI runs, is:

    make ci

It runs the bench with coverage and mutants, the bench again in the simulator with each review
case's test on a copy of the RTL with that case's fault, the late ring reset check, a check
that the sign-off fault patches match the bench's fault list, synthesis
and layout through placement stopped by the placed-design check, equivalence of the placed
netlist with the RTL, the early sign-off run and the floorplan check, and closes with a line of
passed and failed steps. It then runs the bench, coverage and mutants on ECO 1's patched copy, and
for the 1,000 MHz grade the bench, coverage and mutants at 1.0 ns, synthesis and layout through
placement with the placed-design check, equivalence of its placed netlist, its early sign-off run
and the floorplan check. The compact derivative gets the same layout steps; its bench is ECO 1's
patched copy at the same period, which the ECO 1 step already runs.
Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/dmu.v` |
| `make place`, `make route`, `make gds` | layout stages, each saved as a database and a DEF under `build/layout/` |
| `make views` | hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of both modes under `build/views/` |
| `make views-trial` | a top of its own reads the committed LEF and slow Liberty, places the macro and routes a net to each signal pin |
| `make update-views` | copies the rebuilt LEF and Liberty files to `views/`, where they are committed and compared at sign-off |
| `make signoff` | clean rebuild of release 1.0, ECO 1, the 1,000 MHz grade and the compact derivative to GDS and the views, the four whole sign-off runs and the project's own checks on the four layouts |
| `make equiv` | equivalence of a netlist with the RTL |
| `make bench`, `make bench-fails` | every bench run in the simulator (`BENCH_TESTS=...` for some), and each review case's test on its planted fault |
| `make scan-shift`, `make xcheck`, `make reset-order`, `make check-vt`, `make check-clock`, `make loop-report` | the project's own checks (each has a `-fails` target that plants a fault) |
| `make plant-fault FAULT=...` | damages one own check's input, for the sign-off run's fault items |
| `make eco1-src`, `make eco1-synth` | ECO 1's patched copy under `build/eco1/src`, and its synthesis |
| `make eco1`, `make eco1-views` | ECO 1 on release 1.0's final database, and its views under `build/eco1/views` |
| `make update-eco1-views` | copies ECO 1's rebuilt LEF and Liberty files to `views/eco1/` |
| `make eco1-own-checks`, `make eco1-endpoints` | the own checks on ECO 1's layout, and setup and hold at its own registers |
| `make eco1-run-TARGET` | any own check or fault target on ECO 1's folders |
| `make dmu_1000-src`, `make dmu_1000-synth` | the 1,000 MHz grade's patched copy under `build/dmu_1000/src`, with every bench run at 1.0 ns, and its synthesis |
| `make dmu_1000`, `make dmu_1000-views` | the grade's layout to GDS under `build/dmu_1000/layout`, and its views under `build/dmu_1000/views` |
| `make update-dmu_1000-views`, `make dmu_1000-image` | copies the grade's rebuilt LEF and Liberty files to `views/dmu_1000/`, and draws its routed picture |
| `make dmu_1000-own-checks` | the own checks on the grade's layout, at 1.0 ns where they simulate |
| `make dmu_1000-run-TARGET` | any release target on the grade's folders, constraints and settings |
| `make dmu_compact-src`, `make dmu_compact-synth` | the compact derivative's patched copy under `build/dmu_compact/src`, and its synthesis |
| `make dmu_compact`, `make dmu_compact-views` | the derivative's layout to GDS under `build/dmu_compact/layout`, and its views under `build/dmu_compact/views` |
| `make update-dmu_compact-views`, `make dmu_compact-image` | copies the derivative's rebuilt LEF and Liberty files to `views/dmu_compact/`, and draws its routed picture |
| `make dmu_compact-own-checks` | the own checks on the derivative's layout, with the spare groups' checks in the floorplan check |
| `make dmu_compact-run-TARGET` | any release target on the derivative's folders and settings, such as `lane-cells`, the cell area of each lane by logic and by place |

`build/` may be a link to a scratch folder. Each layout stage reruns only when its inputs change
by content.

## Tools

The sign-off command `signoff` is the project's sign-off tool and must be installed. Synthesis,
layout, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives
their versions and the step each one runs. OpenROAD draws the pictures and runs the floorplan
checks, KLayout merges the GDS, and Verilator runs the bench inside the sign-off command. The
process kit is ASAP7 as installed with the flow scripts (`$FLOW_HOME/platforms/asap7`).

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, handshakes, ring registers and resets, as seen from outside
- `doc/integration.rst`: what chip integration needs, and what each hand-off view holds
- `doc/release.rst`: the release notes
- `views/`: the committed LEF abstract and Liberty models, with ECO 1's under `views/eco1/`, the
  1,000 MHz grade's under `views/dmu_1000/` and the compact derivative's under `views/dmu_compact/`
- `eco/`: the RTL and testbench patches of ECO 1
- `doc/design_review.rst`: the review findings and the test that covers each
- `runs/`: the table of layout runs and a record of each run that decided something
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`)
