# dmu: decimal multiply unit

The decimal multiply unit multiplies a packed-decimal field of up to 31 digits by one of up to
15 digits and returns the 47-digit packed product with its sign, zero and data-exception flags.
Five lanes each build the nine multiples of their multiplicand into a table held in two 64x64
two-port register files, then add one table word per multiplier digit into a carry-save decimal
accumulator. A lane finishes a multiply every 16 cycles, so the unit takes a request every 3.2
cycles. It is hardened in ASAP7 at 900 MHz as one flat macro, `dmu`, in a 4:1 strip between the
load-store unit (north, requests) and the store queue (south, results).

![Placed layout: five lanes with their register-file pairs flush with the north edge, lanes 0 and 1 west of the centre column that holds the front end and collector](doc/images/dmu_placed.png)

**Status: release 1.0, commit 3780f09.** The design has five lanes, the count whose first synthesis
comes nearest the size estimate. The RTL is frozen as of commit 6859f21, which fixed the outline
at 239.76 x 59.94 um (222 rows of 4,440 sites, 14,371 um2); its RTL is that of 5100c36. `make
signoff` on a clean clone of commit 15cd12d, placed where the lock check applies, rebuilt the
layout of run 9 and gave **SIGNOFF PASS** (31 checks passed: lock, goals 9 of 9 items, record, rebuilt
and faults among them; 3 not applicable), and all seven of the project's own checks passed.
`signoff run signoff/dmu.toml --release` on the same build gave **SIGNOFF PASS** too
(`runs/11_release.rst`). Commit 3780f09 differs from 15cd12d only in documents and run records. The
release notes (`doc/release.rst`) list the views, the figures, what is open and what was not
checked.

Closed for the release: the hand-off views (committed LEF and Liberty, compared at sign-off,
and routed from a trial top), the project's faults planted by sign-off, the late ring reset
(four-state pessimism, shown correct in two states) and the table read check. Open: the
four-state check in the reset order outside the power-up rule stays in `signoff/pending` as
pessimism, and the weaknesses listed in the release notes.

## Targets and results

Figures come from the layout of run 9 as rebuilt from commit 15cd12d, and from the whole sign-off
runs on it (`runs/11_release.rst`), unless the row names another run. They equal those of run 9
(`runs/10_five_lane_signoff.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk` | 1,111 ps at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +181.8 ps | sign-off, func, SS |
| Hold | met at SS and FF, 8 ps uncertainty | +9.7 ps at FF, +30.6 ps at SS | sign-off, func and shift |
| `ring_clk` and scan shift | 10 ns, asynchronous to `clk` | met in both modes | sign-off slack |
| Accumulate loop | one cycle, no multicycle path | worst lane +524.2 ps setup at SS, +18.6 ps hold at FF | `make loop-report` |
| Throughput | one multiply per 16 cycles per lane, 3.2 cycles at the block | 15.98 and 3.196 cycles | bench `test=workload` |
| Latency | at most 32 cycles | 31 cycles | bench `test=latency` |
| Size | about 48,000 cells (an estimate), two 64x64 SRAMs a lane | 31,552 cells synthesized, 36,093 placed; ten SRAMs | synthesis, sign-off |
| Vt mix | SLVT at most 25% of cells | 1.0% | `make check-vt` |
| Outline | 4:1, 53% at RTL freeze, then 14,371.0 to 14,371.5 um2, 239.75 to 239.77 x 59.93 to 59.95 um | 14,371.2 um2, 239.76 x 59.94 um, 53.1% | sign-off goals, `make check-floorplan` |
| Layers | M1 to M7 signals, M8 and M9 power | as specified | sign-off routing |
| Static IR drop | at most 2% per rail, SRAMs at 2.5 mW | 1.65% (11.5 mV) at 85.7 mW | sign-off ir (typical corner) |
| DRC and LVS | no class beyond a stock block's | DRC: 0 violations in the sampled windows. LVS: the sign-off lvs check passes, which traces the GDS's metal and vias to every pin and holds each cell to its library layout, with no device extraction (ASAP7 has no LVS deck) | sign-off drc, lvs |
| Hand-off views | LEF and Liberty as built | rebuilt views equal the committed ones; a trial top routes all 437 signal pins with no violation | sign-off rebuilt, `make views-trial` |
| Hold buffers | as few as the clock tree allows | 1,883, against 5,751 with chains stitched by location | flow reports (`runs/09_scan_order.rst`) |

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
passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/dmu.v` |
| `make place`, `make route`, `make gds` | layout stages, each saved as a database and a DEF under `build/layout/` |
| `make views` | hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of both modes under `build/views/` |
| `make views-trial` | a top of its own reads the committed LEF and slow Liberty, places the macro and routes a net to each signal pin |
| `make update-views` | copies the rebuilt LEF and Liberty files to `views/`, where they are committed and compared at sign-off |
| `make signoff` | clean rebuild to GDS and the views, the whole sign-off run and the project's own checks |
| `make equiv` | equivalence of a netlist with the RTL |
| `make bench`, `make bench-fails` | every bench run in the simulator (`BENCH_TESTS=...` for some), and each review case's test on its planted fault |
| `make scan-shift`, `make xcheck`, `make reset-order`, `make check-vt`, `make check-clock`, `make loop-report` | the project's own checks (each has a `-fails` target that plants a fault) |
| `make plant-fault FAULT=...` | damages one own check's input, for the sign-off run's fault items |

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
- `views/`: the committed LEF abstract and Liberty models
- `doc/design_review.rst`: the review findings and the test that covers each
- `runs/`: the table of layout runs and a record of each run that decided something
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`)
