===================================
Runs 11 and 12: the 1,000 MHz grade
===================================

The grade is release 1.1's function laid out anew for a 1.000 ns core clock in
the same outline, with the same pins. Its sources are ``rtl/`` with ECO 1's
``eco/rtl.patch``, copied to ``build/dmu_1000/src`` by ``make dmu_1000-src``,
and every bench run of its design description takes ``+period_ns=1.0``. The
constraints are the release's mode files under ``constraints/dmu_1000``, which
set the period and the crossing bound to 1,000 ps in ``period.sdc``. The flow
is the release's, run on ``build/dmu_1000`` with the grade's settings file
``flow/dmu_1000.tcl`` sourced last.

Synthesis
---------

The first synthesis read no constraints at all. The grade's mode files source
the shared files one folder up, and synthesis reads SDC files only from the
SDC's own folder, so it warned once for each file, timed no path and reported
a worst slack of 1e30. Its script now also allows the parent folder, and stops
with an error when no path is timed.

With the constraints read, synthesis at 1,000 ps gave 31,787 cells (release
1.1: 31,540), 395 of them SLVT, 7,023.5 µm² with the macros, and +26.8 ps of
slack at its own 15% late derate. The release's settings were kept, since
that slack and the placed paths below left no reason to change them.

Run 11: the release's settings
------------------------------

The only setting that differed was the detailed-route entry bound, 2% of the
period (-20 ps). Synthesis to GDS took under two minutes.

========================  ===========  ===========
Stage (flow reports)      Setup at SS  Hold at FF
========================  ===========  ===========
Placement                 +61.5 ps     -8.5 ps (before hold repair)
Global route              +30.4 ps     +10.2 ps
Final                     +33.4 ps     +10.5 ps
========================  ===========  ===========

The sign-off run gave +54.1 ps setup and +10.0 ps hold, 95.1 mW, with 36,976
cells and 5,820.4 µm². Timing, DRC, routing, crossings and equivalence
passed. It failed on three things that mattered::

    FAIL  frozen       2 of 4 items passed
          fail pins: 411 changes: clk (was M4 0.0 42.912 0.084 42.936, is M4 0.0 43.392 0.084 43.416), ...
          fail pin_order: 394 changes: ...
    FAIL  bench        15 of 16 items passed
          fail run/test=latency,lane_field,seed=2,period_ns=1.0: ... ERROR at 73036.500 ns:
          testbench has no result in flight at the reset
    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 1.8257 % (at most 1.8), 12.8 mV at g_lane[0].u_lane.u_table.u_low (17.788, 45.84)

``rebuilt`` and ``record`` failed too, as the views and the figures were not
yet committed.

- Pins. The pin placer places the pins by the netlist that it is given, so a
  new synthesis moves them, though the regions are the same. The grid stage
  now copies every signal pin (layer, centre and size) from release 1.1's
  committed LEF, ``views/eco1/dmu.lef``, when ``pin_reference_lef`` is set,
  and fails unless all 437 are placed. The release keeps the pin placer.
- Drop. 12.8 mV is release 1.1's 11.5 mV scaled by 1000/900, as review row G1
  foresaw, and the worst point lies on a register file. Each of the 740
  stacks from the macros' M4 supply pins to the M9 straps has two cuts at
  every level but M5 to M6, which has one. The kit's ``M6_M5`` generate rule
  accepts only minimum-width M5 and M6, whose overlap holds a single cut, and
  a generate rule that fits is taken before the kit's fixed two-cut
  ``VIA56``. The grade leaves that rule out of the macros' stacks
  (``macro_stack_excluded_vias``), so that level takes ``VIA56`` in a row of
  two. Fixing ``VIA56`` by name also gave two cuts, but then the fixed vias
  were taken for M6 to M9 too, and splitting the cuts left the stacks
  disconnected, which the power-grid check stopped.
- Bench. Review row G3: the ring-first overlap step stopped the requests 5
  ring periods before the ring release, counted from a reset count that ends
  one period before the release, so 60 ns of drain. At 1.0 ns that is 68
  cycles and emptied the last lane's backlog. The step now stops 45 ``clk``
  cycles before the release that it predicts, and fails if the release comes
  at another time.

Run 12: release 1.1's pins and two-cut stacks
---------------------------------------------

========================  ===========  ===========
Stage (flow reports)      Setup at SS  Hold at FF
========================  ===========  ===========
Placement                 +59.2 ps     -9.3 ps (before hold repair)
After the clock tree      +64.4 ps     +10.1 ps
Global route              +79.1 ps     +10.1 ps
Final                     +80.1 ps     +10.6 ps
========================  ===========  ===========

Global routing ended with 2 tracks of overflow on 2 edges (the release: 17),
and detailed routing with no violation. The tree's repair added 1,592 hold
buffers (the release: 1,498). The worst setup path of both runs lies in lane
4's adder, from ``operand_augend[4]``. With the pins moved the placement and
its repair came out otherwise around it, with 1.6% SLVT against 1.1%, and it
gained 36 ps at sign-off. No setting caused that gain, so it is not a margin
to count on.

The macros' stacks now hold two cuts at every level from V4 to V8 (1,480 cuts
a level). Against release 1.1's grid, the shapes on M4, M6 to M9, V4 and V6
to V8 and the supply pins are the same. The M5 pads of the stacks grow from
0.102 µm to 0.124 µm wide, and the 740 single V5 cuts become 1,480. The
rail stacks keep their single V5 cut. A run of the kit's DRC deck on the grid
alone found no spacing or enclosure fault on V4 to V8, and failed on a copy
with one cut of each pair moved 32 nm from the other. It marks each
V4 cut inside the widened M5 pads under V4.M5.AUX.2, 1,480 in all, a rule
that the release breaks at every V5 and V7 cut already and that sign-off
counts among the stock classes.

The whole sign-off run on this layout (``--record``) passed 30 checks and
failed ``rebuilt``: a second ``make dmu_1000-views`` had written the title of
the grade into the LEF's first line twice. The rewrite now happens only on a
line that still names ``make views``.

========================================  =============  =============
Figure (sign-off)                         Run 11         Run 12
========================================  =============  =============
Setup, ``func``, SS                       +54.1 ps       +90.5 ps
Setup, ``func``, FF                       not read       +287.1 ps
Hold, ``func``, FF and SS                 +10.0 ps       +10.0, +31.3 ps
Setup and hold, ``shift``                 not read       +853.4, +10.0 ps
Drop, worse rail                          1.83% 12.8 mV  1.56% 10.9 mV
Power, typical                            95.1 mW        94.8 mW
Pins against release 1.1                  411 moved      none
Cells placed, area                        36,976         36,679, 5,767.3 µm²
========================================  =============  =============

Port skew at SS is 18.1 ps on ``clk`` and 4.1 ps on ``ring_clk``, clock skew
41.9 ps and the mean latency 239 ps. The SLVT share is 1.6%. DRC found no
violation in the sampled windows (17,503 markers in stock classes).

Worst paths
-----------

Setup at SS, +90.5 ps, is lane 4's adder, from ``operand_augend[4]`` to
``sum[127]``. Launched at 262.0 ps, it arrives at 1,087.9 ps after 27 cells,
the generate and propagate stage on full adders and then the prefix tree on
AO and OA cells, nine of them SLVT::

    0.2620 ^ g_lane[4].u_lane.operand_augend[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3317 v g_lane[4].u_lane.operand_augend[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.4987 ^ _44519_/CON (FAx1_ASAP7_75t_L)
    0.7553 ^ _44567_/Y (OA21x2_ASAP7_75t_SL)
    0.9770 v _44656_/Y (AO331x1_ASAP7_75t_SL)
    1.0879 ^ g_lane[4].u_lane.sum[127]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Setup at FF, +287.1 ps, runs from ``res_ready`` to the collector's output
clock gate. Hold at FF, +10.0 ps, is an order-queue shift from
``g_entry[6].entry[9]`` to ``g_entry[7].entry[0]``, and hold at SS, +31.3 ps,
the ring capture from ``snapshot_jobs[6]`` to ``ring_data[1]``. The
accumulate loop report gives +379.4 ps of setup at SS (lane 4, table read to
accumulator) and +20.2 ps of hold at FF (lane 2), against +524.1 ps and
+18.6 ps in release 1.1. Paths through the register files rest on their
typical-only view and are estimates.

Own checks
----------

``make dmu_1000-own-checks`` passed all eight on run 12: the floorplan, a scan
shift through four chains of 970 flops, four of 971 and the ring chain of 147,
the four-state and late-reset checks at ``+period_ns=1.0``, the SLVT share,
clock arrival (port registers at most 17.5 ps from the register mean, against
a bound of 50 ps), the loop report and the trial top on ``views/dmu_1000``.
The grade's LEF equals release 1.1's below its title line.

Clean rebuild
-------------

The grade's sign-off later gained the own checks' planted faults on its layout
(13 faults in all, passed in a ``--only faults`` run). ``make signoff`` on a
clean clone of fd14a66, placed beside the project, then rebuilt the three
layouts in 48 min 8 s on 8 threads and gave::

    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmu_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_1000: 32 passed; not applicable: antenna, levels

The own checks passed on each layout, eight of eight three times. The final
DEFs of release 1.0 and ECO 1 were the same as before the grade, byte for
byte (SHA-256 05894bbd... and dbefec99...), and the grade's equalled run 12's
(5c299833...), with the same figures. ``signoff run signoff/dmu_1000.toml
--release`` on that build gave ``SIGNOFF PASS dmu_1000: 32 passed`` in 11 min
42 s. ``.ci/run`` with an empty HOME on a clean clone of f231bef, which adds
only documents, passed 13 of 13 steps in 13 min 51 s, the grade's five
(bench, coverage and mutants at 1.0 ns in 169 s, placement 60 s, equivalence
7 s, early sign-off 66 s, floorplan 19 s) among them.

Not checked
-----------

DRC ran on the sampled windows of sign-off only. The wider M5 pads over the
macros were not checked for their effect on routing apart from the routed
result. The rail stacks still have one V5 cut, since the drop is set by the
register files.
