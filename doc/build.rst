=====================
Building and checking
=====================

Every level of the macro is built by make from the sources in this repository.
Release 1.0 builds under ``build/``. Each later level runs the release's rules
on a folder of its own, ``build/<level>``, which its make include passes as
``BUILD`` together with the level's patched copy, constraints and settings (the
``*_VARS`` variables of ``eco.mk``, ``grade.mk``, ``compact.mk``, ``eco2.mk``
and ``low_power.mk``). ECO 1 is made on release 1.0's routed database and ECO 2
on the compact derivative's, each in its own folder. ``build/`` may be a link
to a scratch folder. Each layout stage reruns only when one of its inputs
changes by content.

Thread counts
-------------

Four make variables set how many threads the tools take. Each can be given on
the make command line, and every sub-make inherits it from there.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Variable
     - Default
     - Used by
   * - ``THREADS``
     - 8
     - synthesis and equivalence
   * - ``LAYOUT_THREADS``
     - 8
     - every layout stage and view
   * - ``CHECK_THREADS``
     - 4
     - the simulations and timing sessions of the own checks
   * - ``SIGNOFF_JOBS``
     - 8
     - ``-j`` of every sign-off run, the early runs included

The layouts do not depend on these counts. Release 1.0, ECO 1 and the
low-power level, rebuilt at 4 threads on a clean clone of bc8b2df, gave the
final DEFs of their releases (05894bbd..., dbefec99... and b04c3c13...), and
release 1.0's rebuilt LEF and Liberty models equal the committed ones.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make synth``
     - synthesis to ``build/synth/dmu.v``
   * - ``make place``, ``make route``, ``make gds``
     - layout stages, each saved as a database and a DEF under
       ``build/layout/``
   * - ``make views``
     - hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC
       of both modes under ``build/views/``
   * - ``make views-trial``
     - a top of its own reads the committed LEF and slow Liberty, places the
       macro and routes a net to each signal pin
   * - ``make update-views``
     - copies the rebuilt LEF and Liberty files to ``views/``, where they are
       committed and compared at sign-off
   * - ``make ci``
     - the test command, below
   * - ``make signoff``
     - clean rebuild of every level to GDS and the views, the whole sign-off
       runs, the project's own checks on every layout and release 1.4's idle
       power, below
   * - ``make equiv``
     - equivalence of a netlist with the RTL
   * - ``make bench``, ``make bench-fails``
     - every bench run in the simulator (``BENCH_TESTS=...`` for some), and
       each review case's test on its planted fault
   * - ``make scan-shift``, ``make xcheck``, ``make reset-order``,
       ``make check-vt``, ``make check-clock``, ``make loop-report``
     - the project's own checks (each has a ``-fails`` target that plants a
       fault)
   * - ``make plant-fault FAULT=...``
     - damages one own check's input, for the sign-off run's fault items
   * - ``make eco1-src``, ``make eco1-synth``
     - ECO 1's patched copy under ``build/eco1/src``, and its synthesis
   * - ``make eco1``, ``make eco1-views``
     - ECO 1 on release 1.0's final database, and its views under
       ``build/eco1/views``
   * - ``make update-eco1-views``
     - copies ECO 1's rebuilt LEF and Liberty files to ``views/eco1/``
   * - ``make eco1-own-checks``, ``make eco1-endpoints``
     - the own checks on ECO 1's layout, and setup and hold at its own
       registers
   * - ``make eco1-run-TARGET``
     - any own check or fault target on ECO 1's folders
   * - ``make dmu_1000-src``, ``make dmu_1000-synth``
     - the 1,000 MHz grade's patched copy under ``build/dmu_1000/src``, with
       every bench run at 1.0 ns, and its synthesis
   * - ``make dmu_1000``, ``make dmu_1000-views``
     - the grade's layout to GDS under ``build/dmu_1000/layout``, and its
       views under ``build/dmu_1000/views``
   * - ``make update-dmu_1000-views``, ``make dmu_1000-image``
     - copies the grade's rebuilt LEF and Liberty files to
       ``views/dmu_1000/``, and draws its routed picture
   * - ``make dmu_1000-own-checks``
     - the own checks on the grade's layout, at 1.0 ns where they simulate
   * - ``make dmu_1000-run-TARGET``
     - any release target on the grade's folders, constraints and settings
   * - ``make dmu_compact-src``, ``make dmu_compact-synth``
     - the compact derivative's patched copy under ``build/dmu_compact/src``,
       and its synthesis
   * - ``make dmu_compact``, ``make dmu_compact-views``
     - the derivative's layout to GDS under ``build/dmu_compact/layout``, and
       its views under ``build/dmu_compact/views``
   * - ``make update-dmu_compact-views``, ``make dmu_compact-image``
     - copies the derivative's rebuilt LEF and Liberty files to
       ``views/dmu_compact/``, and draws its routed picture
   * - ``make dmu_compact-own-checks``
     - the own checks on the derivative's layout, with the spare groups'
       checks in the floorplan check
   * - ``make dmu_compact-run-TARGET``
     - any release target on the derivative's folders and settings, such as
       ``lane-cells``, the cell area of each lane by logic and by place
   * - ``make dmu_compact_eco2-src``, ``make dmu_compact_eco2-synth``
     - ECO 2's patched copy under ``build/dmu_compact_eco2/src``, and its
       synthesis for the equivalence proof
   * - ``make dmu_compact_eco2``, ``make dmu_compact_eco2-views``
     - ECO 2's edit, route and final stages on a copy of the derivative's
       final database, the layer report, and its views under
       ``build/dmu_compact_eco2/views``
   * - ``make update-dmu_compact_eco2-views``, ``make dmu_compact_eco2-image``
     - copies ECO 2's rebuilt LEF and Liberty files to
       ``views/dmu_compact_eco2/``, and draws the spares used
   * - ``make dmu_compact_eco2-own-checks``, ``make dmu_compact_eco2-endpoints``
     - the own checks on ECO 2's layout, with the spare list in the floorplan
       check and its bad case, and setup and hold at the changed endpoints
       before and after
   * - ``make dmu_compact_eco2-run-TARGET``
     - any release target on ECO 2's folders
   * - ``make dmu_low_power-src``, ``make dmu_low_power-synth``
     - the low-power derivative's patched copy under
       ``build/dmu_low_power/src``, and its synthesis
   * - ``make dmu_low_power``, ``make dmu_low_power-views``
     - the level's layout to GDS under ``build/dmu_low_power/layout``, and its
       views under ``build/dmu_low_power/views``
   * - ``make update-dmu_low_power-views``
     - copies the level's rebuilt LEF and Liberty files to
       ``views/dmu_low_power/``
   * - ``make dmu_low_power-own-checks``
     - the own checks on the level's layout, with the gate report and the idle
       power
   * - ``make dmu_low_power-run-gate-report``
     - setup and hold at the enables of the 20 register-file clock gates, at SS
       and FF
   * - ``make idle-power-compare``
     - idle power of release 1.4 and of the low-power level, from the final
       netlists in the simulator
   * - ``make dmu_low_power-hold-buffers``, ``make dmu_low_power-lib-compare``
     - hold buffers in all and at the register-file inputs, and the Liberty
       arcs, against release 1.4
   * - ``make dmu_low_power-run-TARGET``
     - any release target on the level's folders

Continuous integration
----------------------

``make ci`` is the test command, which CI runs on a clean checkout through
``.ci/run``. Its steps check the levels from the RTL to the placed design.
They are make targets named ``ci-...``, and each level's steps run in this
order:

#. The bench with coverage and mutants in the sign-off command
   (``ci-function``, ``--only lock,design,bench,coverage,mutants``).
#. For release 1.0 only, the bench again in the simulator, each review case's
   test on a copy of the RTL with that case's fault, the late ring reset check
   and a check that the sign-off fault patches match the bench's fault list
   (``ci-bench``).
#. Synthesis and layout through placement, stopped by the placed-design check
   (``ci-place``), which for release 1.0 must also stop on a name that matches
   nothing and on unconstrained endpoints (``ci-place-fails``, the two cases
   side by side).
#. Equivalence of the last netlist of the placement flow with the RTL
   (``ci-equiv``).
#. The early sign-off run on the placed design, which judges constraints and
   taps (``ci-early``).
#. The floorplan check with its planted cases (``ci-floorplan``).

The levels take these steps as follows. The grade's bench runs at 1.0 ns. ECO
1 and the memory test level run the first step on their own patched copies.
The memory test level's copy holds the low-power level's sources and bench,
and through them ECO 2's, with the test on top, so its step stands for theirs.
It is laid out from the low-power level's floorplan, settings and stages up to
placement, so its placement, equivalence and floorplan steps stand for the
low-power level's. The compact derivative's bench runs the same sources at
the same period as ECO 1's, so ECO 1's step covers it. ECO 2's stages need the
derivative's routed database, so they run in ``make signoff`` and not in CI.
The steps of the low-power level and ECO 2 are still there as make targets
(``ci-dmu_low_power-function``, ``-place``, ``-equiv``, ``-floorplan`` and
``ci-dmu_compact_eco2-function``), outside ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 12 12 12 12

   * - Level
     - Function
     - Simulator
     - Placement
     - Equivalence
     - Early run
     - Floorplan
   * - ``dmu``
     - yes
     - yes
     - yes, and bad cases
     - yes
     - yes
     - yes
   * - ``dmu_eco1``
     - yes
     -
     -
     -
     -
     -
   * - ``dmu_1000``
     - yes, 1.0 ns
     -
     - yes
     - yes
     - yes
     - yes
   * - ``dmu_compact``
     - by ECO 1's
     -
     - yes
     - yes
     - yes
     - yes
   * - ``dmu_compact_eco2``
     - by the memory test level's
     -
     -
     -
     -
     -
   * - ``dmu_low_power``
     - by the memory test level's
     -
     - by the memory test level's
     - by the memory test level's
     -
     - by the memory test level's
   * - ``dmu_memory_test``
     - yes
     -
     - yes
     - yes
     - yes
     - yes

Groups
~~~~~~

The steps run in groups side by side (``scripts/run_groups.sh``). A group runs
its steps in turn, so the steps of one level keep their order, and a failed
step stops neither the rest of its group nor another group. Each level builds
in its own folder, so no two groups write to the same one. Each group has a
thread count of its own, which is pinned on its make command lines as
``THREADS``, ``LAYOUT_THREADS``, ``CHECK_THREADS`` and ``SIGNOFF_JOBS``. The
counts add up to the machine's 15 cores (``CI_CORES``), and the runner refuses
groups that ask for more.

Every step slows down as more steps run beside it, so the groups are balanced
by the sum of their steps' times with all groups running, as the trials below
measured them.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12

   * - Group
     - Steps
     - Threads
   * - ``release``
     - release 1.0's seven steps
     - 4
   * - ``grade``
     - the 1,000 MHz grade's five steps
     - 4
   * - ``memory_test``
     - the memory test level's five steps
     - 4
   * - ``compact``
     - the compact derivative's four steps, then ECO 1's bench step, which
       runs the same sources
     - 3

Two trials of the former three groups on clean clones of 3204c78, with an
empty HOME and nothing else running, passed all 22 steps in 25 min 24 s and
27 min 19 s (the second with a line added to ``scripts/ci_steps.sh`` that
printed each step's processor time). Those groups were release 1.0's seven steps and then the compact
derivative's four on 5 threads, the grade's five on 4, and the memory test
level's five and then ECO 1's bench step on 6. In the first trial the release
group took 25 min 23 s, the grade group 20 min 10 s and the memory test group
24 min 9 s. Release 1.0's bench step took 430 s and 531 s, against 248 s in
the 13 min 57 s trial below, and the machine kept 7.6 of its 15 cores
busy on average in the second trial. A trial of the four groups above on the
same commit, with only ``ci.mk`` changed to them, passed all 22 steps in
23 min 53 s with 8.0 cores busy on average. The groups ended between
21 min 53 s and 23 min 53 s; the memory test level's bench step, now on 4
threads, took 1,002 s. A clean clone of 2aeb5c9, which commits the four
groups, then passed all 22 steps in 21 min 32 s, its groups ending between
18 min 34 s and 21 min 32 s.

Earlier trials, in which the same steps ran faster: a clean clone of
ec876aa with a sign-off run of the level's record beside it on 3 more threads
passed all 22 steps in 18 min 37 s, with release 1.0's and the derivative's
steps on 4 threads (16 min 39 s), the grade's with ECO 1's bench step on 4
(18 min 37 s, that step alone 424 s) and the memory test level's on 7
(9 min 12 s, its bench step 317 s). Trials without the memory test level
passed 22 steps in 13 min 41 s and 13 min 57 s, and the serial CI of release
1.5 its 18 steps in 19 min 26 s on a clean clone of 12bf1bb (run record 16).

Each group writes its output to ``build/ci/<group>.log``. While the groups
run, CI prints each step's result as it comes. When all have ended it prints
the logs one after another, then each group's time and its steps' results
with the last 30 lines of every failed step, and closes with the failed steps
and the count::

    === group release on 4 threads: 22 min 7 s, build/ci/release.log
    === ci-function passed in 727 s
    ...
    ci took 23 min 53 s in 4 groups on 15 threads
    ci: 22 passed, 0 failed

A step without a result line in its log, such as one in a group that was
killed, counts as failed. CI exits with status 1 on any failure.

``make -n ci`` prints each group's make commands and runs none.

Sign-off
--------

``make signoff`` rebuilds every level from a clean checkout, runs the whole
sign-off on each and then the project's own checks on each final layout. ASAP7
has one set of extraction rules, so the slow view's parasitics serve both
corners. It works in three phases.

First the layouts and views are built in five groups side by side, through
the same runner as CI, with threads that take the machine's 15 cores
(``SIGNOFF_CORES``) together. A level that is made on another's database
follows it in the same group, so that no layout runs twice at the same time in
one folder.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Group
     - Targets, in turn
     - Threads
   * - ``release``
     - ``gds``, ``views``, ``eco1-views``
     - 3
   * - ``compact``
     - ``dmu_compact-views``, ``dmu_compact_eco2-views``
     - 3
   * - ``grade``
     - ``dmu_1000-views``
     - 3
   * - ``low_power``
     - ``dmu_low_power-views``
     - 3
   * - ``memory_test``
     - ``dmu_memory_test-views``
     - 3

Then the sign-off runs follow one at a time, at ``-j 8`` (``SIGNOFF_JOBS``),
each with its own ``--out build/signoff/<level>`` (``scripts/signoff_levels.sh``).
Beside each run, the own checks of another level run on 4 threads
(``OWN_CHECK_THREADS``), 12 threads in all. Each level's own checks run beside
the next level's sign-off run, and the last level's beside the first. The
memory test level's run, the longest, goes first.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Sign-off run
     - Own checks beside it
   * - 1
     - ``dmu_memory_test``
     - ``dmu_low_power-own-checks``
   * - 2
     - ``dmu``
     - ``dmu_memory_test-own-checks``
   * - 3
     - ``dmu_eco1``
     - ``own-checks`` (release 1.0)
   * - 4
     - ``dmu_1000``
     - ``eco1-own-checks``
   * - 5
     - ``dmu_compact``
     - ``dmu_1000-own-checks``
   * - 6
     - ``dmu_compact_eco2``
     - ``dmu_compact-own-checks``
   * - 7
     - ``dmu_low_power``
     - ``dmu_compact_eco2-own-checks``, then release 1.4's idle power
       (``dmu_compact_eco2-run-idle-power``)

This order keeps three rules. A sign-off run copies the project and its build
for its fault runs, so a level's own checks never run while its own sign-off
runs. The own checks of ECO 1 evaluate release 1.0's layout stamps, and those
of ECO 2 the derivative's, so release 1.0 and ECO 1 never check at the same
time, nor the derivative and ECO 2. The memory test level's run reads the
low-power level's final DEF, the low-power level's checks read the
derivative's and its run reads ECO 2's, and the first phase has built them
all. Each set of own checks writes to ``build/signoff_logs/<level>.log``,
which is printed when its stage ends.

Last, the verdict of every run is read from its report, one line a level::

    dmu verdict: PASS

The target fails if a layout, an own check or a verdict failed. A failed
layout stops it before the first sign-off run.

The serial target of release 1.5 took 114 minutes for six levels on this
machine (run record 16). With the layouts side by side and the own checks
beside the runs, the target took 134 minutes for seven levels on a clean clone of 9708d0a
(run record 17), the memory test level's run, at 25 minutes, the longest.

``make -n signoff`` prints the layout groups and the stages and runs nothing,
and ``SIGNOFF_MEMORY_TEST=`` leaves the memory test level out.
