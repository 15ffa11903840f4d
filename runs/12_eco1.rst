ECO 1: lane of the last product
===============================

ECO 1 adds the lane of the last product to the ring capture (ring bits 7:5) as
a functional ECO on the routed database of release 1.0 (run 9, commit
3780f09). The release's RTL and flow scripts are unchanged, and the change
lives in ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy
under ``build/eco1/src``. This record covers the first ECO run, which also
built the ECO flow, and the whole sign-off runs of both layouts.

Flow
----

``make eco1`` synthesizes the patched copy with the release's script, compares
that netlist with the release's final netlist (``scripts/eco_compare.py``) and
runs ``flow/eco1.tcl`` on a copy of the release database. The compare
simulates both netlists on 512 random patterns, with registers paired by name
taking the same values, so that every net gets a signature of its function.
It found::

    registers added 15, changed 3; gates added 21, swept 3; old nets reused 12

The added registers are the result lane beside the output register, its copy
beside the delivery flags, the lane register, and the lane bits of the holding
register and of the snapshot. The changed ones are ring bits 7:5, whose
capture value and reset value changed. The 21 gates are the input cones of
those registers, copied from the patched synthesis back to the first net that
the release already has, such as the order queue's head lane and the
synchronized resets. Three NOR gates that loaded zeros into bits 7:5 lost
their loads and were removed.

The ECO stage locks every start cell, places each new cell at the mean place
of the cells that it connects to and legalizes only the new cells. New flops
are ``SDFHx1`` scan flops and hang on the clock-tree leaf of the nearest flop
behind the same clock gate: the output register's gate, the job counter's
gate, the holding register's gate and the snapshot's gate, or the free clock
for the three flops beside the delivery flags. Hold and slew repair ran with
every other net and start cell marked don't-touch, so only the touched nets
could take buffers. Incremental global routing and a detailed route of the
touched nets followed, then fill. The stage takes about 10 s on 8 threads.

.. image:: ../doc/images/eco1_cells.png
   :alt: ECO 1's new cells beside the counters, the ring logic and the collector

The picture (``make eco1-image``) shows the ECO's 52 new cells as red markers,
enlarged, over the other cells in grey and the register files in purple, and
the three removed gates in blue. The ring gates and the snapshot bits sit
beside the ring logic east of lane 0's register files, the counters' new flops
a little further east, and the result lane bits near the south edge beside
the order queue's head, from which they load.

What failed on the way
----------------------

* The compare first stopped on ``scan_out``, which synthesis ties low and the
  layout drives from the chains: "FAIL the change reaches outputs, clock gates
  or macros". Those ports are now named as inserted by layout
  (``--inserted 'scan_out*'``), as in the sign-off configuration.
* The first placement stitched each new flop ahead of the nearest scan flop.
  Nine of the twelve ``clk`` flops sit beside the counters, so one chain took
  six of them, and the floorplan check failed with ``FAIL 8 clk chains
  balanced (969 to 975 flops)``. A cap of each chain's rounded-up share still
  left 969 to 971. The stage now lets a chain take a flop only while it stays
  within the balanced split (four chains of 970 and four of 971), and picks
  the nearest scan flop among those. The longest new scan hop is 27.7 µm.
* The clock check then reported no clock tree, because the holding register's
  leaf went from 64 to 67 sinks and the check took any net above 64 sinks as
  an unbuilt tree. The test is now that no register sits on a clock port's net
  and no clock net drives more than 128 sinks. It still fails on the placed
  design, and the loop report, which shares the test, was rerun with
  propagated clocks.
* New register names first kept bare brackets, while the release database
  stores escaped ones (``\[``). The stage now escapes them, so the netlist
  names every register alike.
* The first sign-off of the ECO layout ran the release's bench, which expects
  8'h1F in the low ring byte after ``ring_rst_n``, and the power and IR checks
  failed on the workload run ("ring_out is 1, expected 0"). With the patched
  bench they pass.
* ``make eco1-synth`` first called itself for ever, because the ECO's netlist
  rule and the release's synthesis rule named the same file. It now calls the
  release's rule only.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO's final DEF with the release's.
Ports, pins, pin order, outline, placement and the clock tree are unchanged,
with the three swept gates and the new flops named under ``except``.

=========================  =======  =====  ==========================================
Figure                     Value    Bound  Made of
=========================  =======  =====  ==========================================
Cells added                52       60     15 scan flops, 21 gates, 16 hold buffers
Cells removed              3        3      the swept NOR gates
Cells moved                0        0
Cells resized              0        0
Nets rerouted              102      120    new nets, reused nets, four clock leaves,
                                           cut scan links and the hold buffers' nets
=========================  =======  =====  ==========================================

The 102 rerouted nets are 52 new nets, 3 removed with the swept gates, and 47
of the release's nets whose wiring changed: the 12 reused nets that gained a
load, the scan links and scan-enable nets at the insertion points, six clock
nets, which are the five leaves that took new flops and one that the router
moved aside, and other nets near the new cells that the router moved aside. The clock tree keeps its
cells and their places (``clock_tree`` in ``[frozen]``, with the 15 new flops
listed as new sinks). The placed cells went from 36,093 to 36,142 and the cell
area from 5,717.2 to 5,725.2 µm². The router left no violation.

Timing
------

Sign-off's slack items, release 1.0 against ECO 1, in ps:

==========  ======  ==========  ==========  ========  ========
Mode        Corner  Setup 1.0   Setup ECO   Hold 1.0  Hold ECO
==========  ======  ==========  ==========  ========  ========
func        SS      +181.8      +181.8      +30.6     +30.6
func        TT      +325.7      +325.6      +17.1     +17.1
func        FF      +397.3      +396.9      +9.7      +9.7
shift       SS      +980.3      +980.2      +30.6     +30.6
shift       TT      +1021.5     +1021.4     +17.1     +17.1
shift       FF      +1044.0     +1043.9     +9.7      +9.7
==========  ======  ==========  ==========  ========  ========

The worst paths are the release's, and none of them runs through an ECO cell.
At the ECO's own registers (``make eco1-endpoints``, the D and SI pins of the
18 added or changed registers, on the ECO's SPEF) the worst setup slack is
+716.7 ps at SS (``u_counters.last_lane[0]``, from the exception flag and the
delivered lane) and the worst hold slack +13.2 ps at FF and +35.2 ps at SS
(the first snapshot lane bit's scan input). Clock skew at the port registers
is 10.8 ps at SS, and the clock slew limit holds at all 7,915 clock pins.

The accumulate loop (``make loop-report``) is unchanged: worst setup +524.2 ps
before and +524.1 ps after at SS, worst hold +18.6 ps at FF in both.

Scan chains
-----------

``make eco1-own-checks`` shifts every chain of the ECO's netlist
(``build/eco1/checks/scan/shift.txt``)::

    chain  clock     length  inversions  polarity   simulated
        0  clk          971         971  inverting  971 inverting
        1  clk          970         970  true       970 true
        2  clk          970         970  true       970 true
        3  clk          970         970  true       970 true
        4  clk          970         970  true       970 true
        5  clk          971         971  inverting  971 inverting
        6  clk          971         971  inverting  971 inverting
        7  clk          971         971  inverting  971 inverting
        8  ring_clk     147         147  inverting  147 inverting
    scan chains PASS

The three snapshot lane bits joined the ring chain. Each ``clk`` chain took one
or two new flops.

Sign-off
--------

On the project's build, ``signoff run signoff/dmu.toml`` on the release layout
gave SIGNOFF PASS (31 passed) with the release's figures, in 11 min.
``signoff run signoff/dmu_eco1.toml --record`` on the ECO layout gave::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        14 of 14 items passed
    PASS  faults       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dmu_eco1: 31 passed; not applicable: antenna, levels, record

Equivalence is against the synthesis of the patched RTL. The six faults are
the dropped field (an ECO patch that loads zeros into bits 7:5, caught by the
workload run), the four review cases of the release planted under the ECO
patch, and a broken scan link in the ECO's netlist. Coverage is 382 of 382
lines and 133 of 133 branches, and the mutants 30 of 30 and 20 of 20.
Power is 85.7 mW and the static drop 1.65% (11.5 mV), as before. The
project's own checks passed on both layouts: eight on the release's and eight
on the ECO's (``make own-checks`` and ``make eco1-own-checks``).

Clean clone
-----------

``make signoff`` on a clean clone of commit 9dec24f, placed beside the
project so that the lock check applies, rebuilt release 1.0 and then ECO 1 in
34 min 40 s on 8 cores and gave::

    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dmu_eco1: 32 passed; not applicable: antenna, levels
    ci: 8 passed, 0 failed
    ci: 8 passed, 0 failed
    dmu verdict: PASS
    dmu_eco1 verdict: PASS

The two ``ci:`` lines are the own checks on the release's layout and on the
ECO's. In the ECO's run lock, frozen (7 of 7), goals (14 of 14 items),
record (18 of 18), rebuilt (3 of 3) and faults (6 of 6) passed. The
release's final DEF is byte for byte the one of the project's build
(SHA-256 05894bbd...), the build whose DEF equalled the clean clones' of
release 1.0 (``runs/11_release.rst``), so ``make`` still rebuilds release
1.0's database unchanged, and ``signoff/dmu.toml`` still gives SIGNOFF PASS
with the lock, goals (9 of 9 items), record (18 of 18), rebuilt and faults
(12 of 12) checks passing. The ECO's final DEF is also identical to the
project build's. ``signoff run signoff/dmu_eco1.toml --release`` on the same
build gave SIGNOFF PASS, 32 passed, in 14 min 1 s. Nothing failed only under
the release bars, where the extra bench does not count. ``.ci/run`` passed 8
of 8 steps on another clean clone of 9dec24f with an empty HOME, in 9 min 52
s. A first CI run on a clone of 9dec24f, made while the ``--release`` run was
going on beside it, failed one step: the sign-off command's mutant run on the
release's copy could not start a bench script ("prlimit: failed to execute
.../test=workload,seed=1.sh: Text file busy"). The same step passed in every
other run, and the repeat passed all 8 steps, so it is taken as a race inside
the command under load, not a fault of the bench.

An earlier clean clone, of commit 4aa01ac, gave the same verdicts, figures
and DEFs in 32 min 46 s, and ``--release`` passed on it too. Its bench had no
overlapping-reset case yet, and its ``[frozen]`` table did not keep the clock
tree. After 4aa01ac the ECO stage's script also lost an unused list, and the
stage then wrote the same final DEF, byte for byte, and the same views.

Not checked
-----------

The ECO stage was judged by its outcome (the frozen, routing, equivalence and
timing checks) and not by a second implementation. The lane register's
independence from a counter wrap rests on its input cone in the compare
report, since no test runs 2^32 results (review row E4). The overlapping
resets of row E5 are tested in each order at one timing only. DRC ran on the sampled windows only,
36 of 168 a run, as for the release. Eight more runs of the drc check on the
ECO's layout with ``--seed`` 1 to 8 found no violation. Which windows those
draws covered was not read out, so it is not known whether every new cell lay
in one.
