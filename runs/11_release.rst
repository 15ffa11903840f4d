Release 1.0
===========

Release 1.0 adds no RTL or layout change to run 9. It adds the hand-off views and
their comparison at sign-off, the project's faults planted by sign-off, a table
read check in the testbench, a two-state check of the late ring reset and a
trial top for the views. This record covers the sign-off of commit 15cd12d,
whose design files are those of release 1.0 (commit 3780f09).

Clean-clone sign-off
--------------------

``make signoff`` rebuilt everything from a clean clone of 15cd12d, placed
beside the project so that the lock check applies, in 14 min 27 s. The final
DEF is identical, byte for byte, to the one built in the project's checkout,
and the figures equal those of run 9. The rebuilt LEF and Liberty files equal
the committed ones::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels
    ci: 7 passed, 0 failed
    verdict: PASS

The nine goal items are the six goals, three of them with two bounds:

=============================  ==============  ================
Goal                           Bound           Figure
=============================  ==============  ================
Lane interval                  at most 16      15.98 cycles
Block interval                 at most 3.2     3.196 cycles
Latency                        at most 32      31 cycles
Die area                       14,371.0-.5     14,371.2 µm²
Die width                      239.75-.77      239.76 µm
Die height                     59.93-.95       59.94 µm
=============================  ==============  ================

The faults item planted 12 faults, each in a copy of the project and its build,
and each turned a passing item into a failing one: the four review cases as
patches that the bench catches, and eight damaged inputs of the own checks (a
flipped macro, a row without its tap, a macro pair in the centre column, a
broken scan link, the result valid register without reset, an all-SLVT layout,
a layout without clock tree and lane 4 without accumulator). Every one of the
seven own checks then passed on the rebuilt layout, the late ring reset check
among them (40 runs).

``signoff run signoff/dmu.toml --release`` on the same build:

    PASS  coverage     3 of 3     note: 100.0% of lines and branches by the design's own bench alone
    PASS  mutants      2 of 2     note: all 100.0% and control 100.0% by the design's own bench alone
    PASS  drc          3 of 3     note: the deck ran on 36 of the die's 168 windows
    PASS  goals        9 of 9
    PASS  faults       12 of 12
    PASS  record       18 of 18
    SIGNOFF PASS dmu: 31 passed; not applicable: frozen, antenna, levels

It took 9 min 8 s on 8 cores. Nothing failed only under the release bars, so
no item was added to ``signoff/pending``. At a release the extra bench does
not count, and the coverage and mutant figures above are the design's own
bench's. The pending row ``xcheck_core_alone`` is one of the project's own
items, which the command does not judge.

Confirmation on 3780f09
-----------------------

After the release commit, both runs were repeated on a clean clone of 3780f09,
placed beside the project. ``make signoff`` gave SIGNOFF PASS (31 passed, the
same figures, lock, goals, record, rebuilt and faults passing) and all eight
own checks passed, the trial top among them, in 14 min 50 s. The final DEF is
again identical to the project checkout's. ``--release`` on that build gave
SIGNOFF PASS, 31 passed, in 11 min 24 s. ``.ci/run`` passed 7 of 7 steps on
another clean clone of 3780f09 with an empty HOME, in 5 min 44 s.

CI
--

``.ci/run`` passed 7 of 7 steps on another clean clone of 15cd12d with an empty
HOME, in 6 min 8 s.

More DRC windows and mutant draws
---------------------------------

Each DRC run checks 36 of the 168 windows of 10 µm. Eight more runs of the drc
check on the same layout, with ``--seed`` 1 to 8, drew other windows and found
no violation. They reported 16,746 to 18,481 markers in rules that stock
blocks break too, which are not judged. Windows that no run drew were not
checked.

The read enable mutant that survived at seed 2 (number 90, ``digit != 4'd0``
stuck at 1 in ``issue & (digit != 4'd0)``) is now caught by the table read
check, which runs as an extra bench:

======  =============================  ==============================================
Seed    Mutants caught (all, control)  Read enable mutants
======  =============================  ==============================================
0       30 of 30, 20 of 20             none drawn
2       30 of 30, 20 of 20             90 caught by the read check (``random``, seed
                                       11), 96 and 98 caught by ``latency``
3       30 of 30, 20 of 20             17 (``issue`` stuck at 0) caught by ``latency``
======  =============================  ==============================================

These runs used ``--only design,bench,coverage,mutants --seed N`` in the
project's checkout at 890625d, whose RTL and testbench are those of 15cd12d.
Mutant 90 is drawn only at seed 2. It was also planted by hand in a copy of
``rtl/dmu_lane.sv`` (``.read_enable(issue)``), and the read check failed the
workload run in both simulators with "read of word 0 of slot 0, which holds no
multiple".

An extra bench does not count at a release, where only the design's own bench
binds. Mutant 90 would survive there at seed 2 (control mutants 95%, bar 70%),
because no port shows the extra read. The release run draws with the default
seed, which does not hold it.

Figures
-------

==============================  ====================  ====================
Figure                          Run 9                 Release build
==============================  ====================  ====================
Setup slack, func SS            +181.8 ps             +181.8 ps
Hold slack, FF / SS             +9.7 / +30.6 ps       +9.7 / +30.6 ps
Clock skew / port skew          26.7 / 18.0 ps        26.7 / 18.0 ps
Power (typical corner)          85.7 mW               85.7 mW
Static IR drop                  1.65% (11.5 mV)       1.65% (11.5 mV)
Placed cells, cell area         36,093, 5,717.2 µm²   36,093, 5,717.2 µm²
Coverage, mutants               100%, 100% and 100%   100%, 100% and 100%
Block and lane interval         3.196 and 15.98       3.196 and 15.98
==============================  ====================  ====================

Not checked: DRC beyond the sampled windows, antennas (ASAP7 has no rules),
devices in LVS (ASAP7 has no deck, so the lvs check traces metal and vias to
every pin and holds each cell to its library layout), and the register files,
which stay black boxes with a typical-only timing view and the specification's
2.5 mW each. The four-state check in the reset order outside the power-up rule
still fails, and stays in ``signoff/pending`` as pessimism.
