======================================
Runs 13 to 15: the compact derivative
======================================

The derivative is release 1.1's function laid out anew at 900 MHz in a shorter
outline of the same height, with spare cells for metal-only changes. Its
sources are ``rtl/`` with ECO 1's patches, copied to ``build/dmu_compact/src``
by ``make dmu_compact-src``, and its constraints are the release's. The flow is
the release's, run on ``build/dmu_compact`` with the settings file
``flow/dmu_compact.tcl`` and three scripts of its own: the grid
(``flow/compact/grid.tcl``), the anchors and first global placement
(``flow/compact/global_place.tcl``) and the spare cells (``flow/spares.tcl``).
Synthesis is the release's and gives the same 31,540 cells.

Floorplan arithmetic
--------------------

The specification's section "Compact derivative" derives the numbers. In
short, release 1.1's scan netlist is 7,635 µm² of cells and macros. At most
12,130 µm² and 222 rows allow 3,747 sites, where it fills 62.95%, so the
outline is 3,743 sites (202.122 µm by 59.94 µm, 12,115.2 µm², 63.02%). The
request pins allow lanes of at most 35.03 µm. ``make lane-cells`` on release
1.1's final DEF gives each lane 929 to 949 µm² of cells by register fan-in and
the shared logic 1,027 µm², so lanes of 35 µm (1,433 µm² of rows) come out
at 65% to 66% and the centre column of 27.122 µm at 63%. Release 1.1's lanes
averaged about 47%.

Run 13: the first floorplan
---------------------------

The first floorplan had 3,747 sites, lanes of 35 µm, and a ground and a power
M9 strap 2.7 µm apart in every row segment beside a macro pair, with more
pairs over the macros. It ran from synthesis to GDS in under two minutes and
routed with no violation, at +132.2 ps setup (SS) and +10.4 ps hold (FF) at
global route. The floorplan check failed it twice::

    FAIL utilization 62.95% from 63.0% to 65.0%
    FAIL VDD M9 straps at most 20 um apart (widest 102.5)

The outline was 0.05 points short of 63%. The check's other new outline rule,
the area ceiling, fails on release 1.1's own placed design when it is held to
the derivative's targets (``make dmu_compact-run-check-floorplan-defs
LAYOUT_DIR=build/layout``)::

    FAIL outline 239.760 x 59.940 um, 14371.2 um2, at most 12130.0 um2

The grid generator had dropped the second strap of every pair without a
message, so most power straps were missing below the macros. A scratch grid on the same floorplan showed that it
centres a strap on its offset, drops the second of two straps of the two rails
that lie 2.7 to 3.6 µm apart, keeps both from 3.8 µm, and refuses a strap
whose offset and width together pass the core's east edge. It also adds straps
of its own in row segments that it finds unfed, which had hidden part of the
loss in the upper rows.

The fix was 3,743 sites, and straps that alternate between the rails from west
to east, 4.1 to 5.4 µm apart, with two neighbours in every row segment beside
a pair, and the easternmost strap of each rail made as the second of a pair
with the rail's previous one.

Run 14: alternating straps
--------------------------

With 41 straps, every segment under a strap of each rail and each rail at most
10.8 µm apart, the floorplan check passed, and so did the spare groups'
contents, ties and reach. The layout routed with no violation at +83.3 ps
setup and +10.7 ps hold in the flow's final report. The whole sign-off run
passed 30 checks and failed two::

    ERROR faults       8 of 14 items passed
          error compact_flipped_macro: the fault's build failed, which is no catch (...)
          error compact_no_clock_tree: the command fails without the fault: Error: check_clock.tcl, 3
          cannot read file build/dmu_compact/views/dmu.spef.
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for dmu_compact: run once with --record, and commit it

With four levels the build is over 3 GB, and sign-off then copies into a
fault's copy only the built files over 1 MB that the run reads or the fault
names. The floorplan faults read the placed DEFs and the clock and loop faults
the SPEF, none of which the run reads. Every own-check fault of the release,
the grade and the derivative now names those files (``needs``), and the
floorplan faults run the check on the DEFs as they stand
(``check-floorplan-defs``), since their copy lacks the databases that make
would otherwise remake. The derivative's faults passed 14 of 14 after that, the
grade's 13 of 13 and the release's 12 of 12, each in a run of the faults alone.

Run 14's sign-off figures were +104.8 ps setup at SS, on lane 3's adder
(``operand_augend[4]`` to ``sum[126]``), +10.3 ps hold at FF, 85.75 mW and a
drop of 9.75 mV.

The CI steps then stopped at the placed-design check::

    FAIL every supply pin on a net (874 unconnected)

The spare cells are made after the supply pins are connected, so their 437
cells had no supply at placement. The final stage connects every cell, which
is why sign-off's grid check had passed. ``flow/spares.tcl`` now connects them
itself.

Run 15: the signed-off layout
-----------------------------

Run 15 is run 14 with the spares' supply connected. Its placement came out
slightly different.

========================  ===========  =================================
Stage (flow reports)      Setup at SS  Hold at FF
========================  ===========  =================================
Placement                 +119.9 ps    -10.6 ps (before hold repair)
Clock tree, repaired      +79.0 ps     +10.0 ps
Global route, repaired    +111.4 ps    +10.4 ps
Final                     +120.7 ps    +10.7 ps
Sign-off                  +126.1 ps    +10.3 ps (+30.8 ps at SS)
========================  ===========  =================================

The first global routes overflowed 501 tracks on 367 gcell edges, and none
were left after the router's extra passes. The tightest area, 109% of what
detailed routing can fill, lies at x 68 to 71 µm and y 23 to 25 µm, where
lane 1 meets the centre column below the macros, and 0.7% of the die is over
100% (release 1.1: 103% and 0.3%). Detailed routing ended with no violation.

``signoff run signoff/dmu_compact.toml --record`` gave SIGNOFF PASS with 31
checks passed (lock, goals 6 of 6 items, frozen ports, rebuilt and faults 14 of
14 among them) in 15 minutes, and ``make dmu_compact-own-checks`` passed 8 of
8. The worst paths::

    setup/func/SS  0.12605 ns, u_counters.jobs[0]$_DFF_P_/QN to u_counters.jobs[31]$_DFF_P_/D
    setup/func/FF  0.40191 ns, res_ready to u_collector.u_output_gate.u_cell/ENA
    hold/func/FF   0.010296 ns, u_order_queue.g_entry[14].entry[5]$_DFF_P_/QN to u_order_queue.g_entry[16].entry[7]$_DFF_P_/SI
    hold/func/SS   0.030847 ns, spare_ring_SDFHx1_0/QN to u_ring.ring_data[22]$_DFF_P_/SI
    drop/VDD       1.3923 % (at most 1.8), 9.75 mV at g_lane[0].u_lane.u_table.u_low (13.306, 45.84)
    drop/VSS       1.2919 % (at most 1.8), 9.04 mV at g_lane[0].u_lane.u_table.u_low (13.306, 45.84)

The worst setup path is now the job counter's 32-bit increment in the centre
column rather than a lane adder, which has +12 ps more here than in run 14's
placement. The loop report (``make loop-report`` on the final layout) gives the
worst lane +525.5 ps setup at SS (lane 2, table read to accumulator) and
+22.3 ps hold at FF (lane 1, table read to accumulator).

Arithmetic against the placed result
------------------------------------

``make dmu_compact-run-lane-cells`` on the final DEF measures each column:

=============  ==========  ==========  ============
Column         Arithmetic  Run 15      Release 1.1
=============  ==========  ==========  ============
Lane 0         65.1%       61.1%       42.1%
Lane 1         64.8%       68.2%       59.6%
Centre column  63.1%       72.9%       56.4%
Lane 2         66.2%       75.1%       65.6%
Lane 3         66.0%       63.3%       53.7%
Lane 4         65.7%       52.7%       35.5%
=============  ==========  ==========  ============

The arithmetic counts the cells by logic, the result by place, and the placed
design carries 430 µm² of hold buffers, clock tree and spare cells on top. As in
release 1.1, the placer packs the shared logic into the inner lanes and the
centre column, so lanes 1 and 2 and the centre column run over the arithmetic
and the outer lanes under it. The densest column, lane 2 at 75.1%, holds the
tightest global-route area and still routed clean.

Before and after
----------------

======================  ======================  ======================
Figure                  Release 1.1             Derivative, run 15
======================  ======================  ======================
Core                    239.76 x 59.94 µm,      202.122 x 59.94 µm,
                        14,371.2 µm²            12,115.2 µm² (-15.7%)
Utilization at start    53.1%                   63.0%
Utilization, placed     56.6%                   67.5%
Densest column          65.6% (lane 2)          75.1% (lane 2)
Global-route overflow   none after repair,      none after repair,
                        tightest 103%           tightest 109%
Setup at SS, register    +181.8 / +318.1 ps      +126.1 / +163.5 ps
/ output paths
Setup at FF, register    +396.9 / +438.3 ps      +401.9 / +366.5 ps
/ output paths
Hold, FF / SS           +9.7 / +30.6 ps         +10.3 / +30.8 ps
Accumulate loop         +524.1 / +18.6 ps       +525.5 / +22.3 ps
Power (typical)         85.7 mW                 85.75 mW
Static drop             11.5 mV (1.65%)         9.75 mV (1.39%)
Cells, synthesized      31,540                  31,540
Cells, placed           36,142, 5,725.2 µm²     36,370, 5,777.6 µm²,
                                                437 of them spares
Hold buffers            1,883                   1,653 (1,201 at the
                                                tree, 452 at global
                                                route)
Wire length             279,020 µm              271,328 µm
======================  ======================  ======================

The drop is lower than release 1.1's although the power is the same, because
the register files' supply stacks have two cuts at every level from the start
(review row G2). The setup rows give sign-off's items for register paths
(``setup``) and for paths to the outputs (``output_setup``), from ``make
signoff`` on a clean clone of c22b10c (release 1.4's rebuild, with the same
final DEFs). This table first gave +341.1 ps for release 1.1 at FF, which is no
sign-off item, and the derivative's +401.9 ps at FF, which is its register
paths alone: its worst setup at FF is +366.5 ps, from ``u_reset_sync`` to
``res_valid``.

Clean rebuild
-------------

``make signoff`` on a clean clone of commit 54e388a, placed beside the project,
rebuilt the four levels and ran their four sign-offs and own checks in 74 min
26 s on this machine::

    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmu_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_1000: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dmu_compact: 32 passed; not applicable: antenna, levels
    ci: 8 passed, 0 failed     (own checks of each of the four layouts)

The final DEFs' SHA-256 sums:

==================  ==================
Level               Final DEF
==================  ==================
Release 1.0         05894bbd7de37f0b...
Release 1.1         dbefec99860bdc70...
1,000 MHz grade     5c2998339e08c1c5...
Compact derivative  19f52ba47a54c2f5...
==================  ==================

The first three are the ones of releases 1.0, 1.1 and 1.2. The derivative's
equals run 15's in the working tree, and also the one rebuilt after a comment
change in its settings file (commit a281f81).

``signoff run signoff/dmu_compact.toml --release`` on the same build gave
SIGNOFF PASS with 32 checks passed in 16 min. ``.ci/run`` on a clean clone of
commit a3a1f42 with an empty HOME passed its 17 steps in 17 min 3 s, while the
release run used the same machine. The derivative's four steps took 49 s
(placement and the placed-design check), 6 s (equivalence of the placed
netlist), 58 s (early sign-off) and 22 s (floorplan check with its four bad
cases, the removed spare group among them).

Not checked
-----------

DRC ran on sign-off's sampled windows, with no violation and 19,587 markers of
the stock classes (release 1.1: 16,962). Power and drop rest on the register
files' typical view and the stated 2.5 mW each, so they are estimates. No
metal-only change was tried on the spare cells. Their reach and contents are
checked on the layout, not by an ECO.
