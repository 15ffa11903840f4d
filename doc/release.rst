=============
Release notes
=============

Release 1.6
===========

Release 1.6 adds the memory test derivative, the level ``dmu_memory_test``,
beside releases 1.0 to 1.5. It is release 1.5's function, clock, slot, pins and
gated register-file clocks with a built-in test of the ten register files,
which the ring starts and reads (``memory_test/rtl.patch``). The ring grows
from 72 to 84 bits: bit 72 requests a test, bit 73 reads the done flag, and
bits 83:74 read a fail flag for each register file. A test holds requests off,
lets the jobs in flight finish, and runs March C- with two backgrounds over all
ten files, those of disabled lanes included. With no test requested the level
behaves as release 1.5 at the ports, cycle for cycle, apart from the ring's
length. Releases 1.0 to 1.5 are unchanged: ``make`` rebuilds their final DEFs
byte for byte, and their sign-off runs still pass.

The plan's review found five faults, each fixed before the RTL
(``doc/design_review.rst``, rows M1 to M5): the drain counts order-queue
credits, the request register and the output register, request and done form a
four-phase handshake, the write pattern is selected at the table's input, the
test takes over ``load_zero``, and a mixed ring is 84N + 72M bits long. The
level is laid out from the low-power level's floorplan, grid, spares, pins and
settings, with one change at the macro-clock step: each register file's clock
pin is aimed at the fast-corner mean of the registers that launch into its
port.

Views
-----

``make dmu_memory_test-views`` builds the GDS, LEF, SS and FF Liberty, netlist,
SPEF and the SDC of both modes under ``build/dmu_memory_test/views``. The LEF
and both Liberty files are committed under ``views/dmu_memory_test``. The LEF
equals release 1.5's below its first line. The Liberty models are the level's
own: at 20 ps of slew and 4 fF, the ring inputs' setup grew by up to 87 ps at
SS and ``req_ready``'s clock-to-output arc by up to 62 ps, and the other port
arcs moved by -101 ps to +53 ps, all within the port budgets
(``doc/integration.rst``). A top that chains the level with older macros on
one ring must shift 84 bits for each of these and 72 for each older one.

Signed-off figures
------------------

``make signoff`` on a clean clone of commit 9708d0a rebuilt the seven levels
and gave SIGNOFF PASS on ``signoff/dmu_memory_test.toml``, ``signoff/dmu.toml``,
``signoff/dmu_eco1.toml``, ``signoff/dmu_1000.toml``,
``signoff/dmu_compact.toml``, ``signoff/dmu_compact_eco2.toml`` and
``signoff/dmu_low_power.toml`` (32, 31, 32, 32, 32, 32 and 32 checks passed),
with the own checks passing on the seven layouts, in 134 min with the
layouts side by side and the own checks beside the sign-off runs. The final
DEFs have these SHA-256 sums:

======================  ========  ====================================
Level                   Release   Final DEF
======================  ========  ====================================
``dmu``                 1.0       05894bbd7de37f0b..., unchanged
``dmu_eco1``            1.1       dbefec99860bdc70..., unchanged
``dmu_1000``            1.2       5c2998339e08c1c5..., unchanged
``dmu_compact``         1.3       19f52ba47a54c2f5..., unchanged
``dmu_compact_eco2``    1.4       c9ab73573ca91809..., unchanged
``dmu_low_power``       1.5       b04c3c1331b3c3a3..., unchanged
``dmu_memory_test``     1.6       477c372eb5a4df5c...
======================  ========  ====================================

``signoff run signoff/dmu_memory_test.toml --release`` on the same build passed
as well (32 checks, the record among them, 52 min on 3 threads beside the other
levels' runs). CI runs the level's bench, coverage and mutants, placement,
equivalence, early run and floorplan check in a group of its own, beside
release 1.0's and the grade's groups (``doc/build.rst``). A trial on a clean
clone of ec876aa passed its 22 steps in 18 min 37 s beside another run. The
figures below come from the level's run 24, which that rebuild repeated
(``runs/17_memory_test.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - Memory test derivative
   * - Frozen against release 1.5
     - ports, pins, pin order, outline
     - unchanged
   * - Test length, ``FIGURE memory_test_cycles``
     - at most 2,048 cycles
     - 1,318 cycles with one request in flight, 1,286 with none
   * - Power on the workload, typical corner
     - at most 72.9 mW
     - 66.21 mW (release 1.5: 66.69 mW); internal 35.57, switching 4.30,
       leakage 1.34 mW; macros 55.46, sequential 4.98, combinational 3.85,
       clock 1.93 mW (release 1.5: 55.81, 4.94, 3.97, 1.97 mW)
   * - Idle power, own check
     - at most 30 mW
     - 27.44 mW (release 1.5: 27.45 mW)
   * - Setup slack, ``clk``
     - 1,111 ps, 5% OCV, 33 ps uncertainty
     - +152.6 ps on register paths and +259.3 ps to the outputs at SS;
       +402.2 ps and +414.6 ps at FF
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +6.8 ps at FF, +30.5 ps at SS
   * - ``shift`` mode
     - 10 ns on both clocks
     - +961.9 ps setup
   * - The 20 gates' enables, ``make dmu_memory_test-run-gate-report``
     - met with the same margins as every path
     - setup +207.0 ps at SS and +609.6 ps at FF, hold +172.6 ps and
       +88.5 ps
   * - Macro clock pins from the register mean
     - within 55.6 ps
     - -21.7 ps to +9.1 ps at SS, -10.3 ps to +6.4 ps at FF
   * - Hold buffers, in all and at the macro inputs
     - none
     - 1,632 and 142 (release 1.5: 2,000 and 255)
   * - Accumulate loop, worst lane
     - one cycle
     - setup +517.6 ps at SS, hold +24.3 ps at FF
   * - Static IR drop
     - at most 1.8% of 0.7 V (12.6 mV)
     - 7.32 mV on ``VDD`` and 6.85 mV on ``VSS``
   * - SLVT share
     - at most 25%
     - 0.5%
   * - Placed density, densest column at global route
     - routes clean
     - 75.6% (lane 2, release 1.5: 74.8%); 0 routing violations
   * - Coverage, mutants
     - 90%; 85% of the mutants and 70% of the control mutants
     - lines 100% (481), branches 99.0% (191 of 193); 30 of 30 and 20 of 20
       mutants caught
   * - Faults
     - each caught
     - 23 of 23, the five memory test faults among them

Open items
----------

* The open items of release 1.5 still stand, and apply to this level where
  they concern its function and flow, apart from the two that this release
  settles: the register files now have a memory test, and taps aimed at the
  launching registers took the hold buffers at the register-file inputs from
  release 1.5's 255 to 142.
* The bench leaves two branches uncovered: the counters' branch of release
  1.4, and the sequencer's idle state without a start, which its clock gate
  never clocks.
* With ``--seed 2`` the mutant draw leaves one survivor: lane 1's stage
  register for the background inverted. The lane then runs the two
  backgrounds in the other order, finds the same faults and sets the same
  flags, and only the words left in the register files differ, which the
  interface leaves open. No test at the ports can see it. The default draw
  caught all 50.
* The worst hold at FF is +6.8 ps on the ``res_ready`` input path, against
  release 1.5's +9.9 ps.
* The test finds the fault classes that the bench's register-file model
  injects. The write mask pins stay tied high and are not tested. The test is
  simulated at zero delay and timed only as the functional paths are.
* ``make dmu_memory_test-run-bench``, the simulator's run of the bench outside
  sign-off, is not set up for the level: it names the release's register-file
  model and builds the table-read check into every run. Sign-off's bench runs
  are the level's check.

Not checked
-----------

Release 1.0's list applies here too. DRC ran on sign-off's draw of the die's
windows. Power and the drop rest on the register files' typical view and
their stated 2.5 mW, so they are estimates. A real register file's faults were
not modelled beyond the bench's classes.

Release 1.5
===========

Release 1.5 adds the low-power derivative, the level ``dmu_low_power``, beside
releases 1.0 to 1.4. It is release 1.4's function, clock, slot and pins with
each register file's ``wclk`` gated by its write enable and its ``rclk`` by its
read enable, through a clock gate of its own beside the macro, 20 in all
(``power/rtl.patch``). The gates' enables are the same signals as the ports'
enables in the same cycle, so the function at the ports is release 1.4's cycle
for cycle, and the bench is release 1.4's, unchanged. Releases 1.0 to 1.4 are
unchanged: ``make`` rebuilds their final DEFs byte for byte, and their
sign-off runs still pass.

The release's clock-tree stage would take the gated pins off their gates, so
the level runs a clock-tree stage of its own (review row P1). Each gate drives
its pin through a clock buffer beside the pin (P2), and its clock input hangs
on the tree, within 60 µm, where the pin lands closest to the register mean at
the fast corner. The level is laid out from the compact derivative's
floorplan, grid, spares and settings, with release 1.4's pins copied from its
LEF.

Views
-----

``make dmu_low_power-views`` builds the GDS, LEF, SS and FF Liberty, netlist,
SPEF and the SDC of both modes under ``build/dmu_low_power/views``. The LEF and
both Liberty files are committed under ``views/dmu_low_power``. The LEF equals
release 1.4's below its first line. The Liberty models are the level's own:
at 20 ps of slew and 4 fF, ``req_ready``'s clock-to-output arc is up to
115 ps faster at SS, ``rst_n``'s setup up to 113 ps larger, and the other
port arcs moved by -81 ps to +60 ps, all within the port budgets
(``doc/integration.rst``).

Signed-off figures
------------------

``make signoff`` on a clean clone of commit 94400a2 rebuilt the six levels and
gave SIGNOFF PASS on ``signoff/dmu.toml``, ``signoff/dmu_eco1.toml``,
``signoff/dmu_1000.toml``, ``signoff/dmu_compact.toml``,
``signoff/dmu_compact_eco2.toml`` and ``signoff/dmu_low_power.toml`` (31, 32,
32, 32, 32 and 32 checks passed), with the own checks passing on the six
layouts, the gate report and the idle power among the level's, in 114 min. The
final DEFs have these SHA-256 sums:

======================  ========  ====================================
Level                   Release   Final DEF
======================  ========  ====================================
``dmu``                 1.0       05894bbd7de37f0b..., unchanged
``dmu_eco1``            1.1       dbefec99860bdc70..., unchanged
``dmu_1000``            1.2       5c2998339e08c1c5..., unchanged
``dmu_compact``         1.3       19f52ba47a54c2f5..., unchanged
``dmu_compact_eco2``    1.4       c9ab73573ca91809..., unchanged
``dmu_low_power``       1.5       b04c3c1331b3c3a3...
======================  ========  ====================================

``signoff run signoff/dmu_low_power.toml --release`` on the same build passed
as well (32 checks, the record among them, 13 min). CI passed its 18 steps in
19 min 26 s on a clean clone of commit 12bf1bb with an empty HOME. The
level's bench, coverage and mutants took the place of ECO 2's, and its
placement, equivalence and floorplan steps the derivative's, which keeps its
early run on its synthesized netlist (review row P3). The figures below come from the level's run 22, which that rebuild
repeated (``runs/16_low_power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - Low-power derivative
   * - Frozen against release 1.4
     - ports, pins, pin order, outline
     - unchanged
   * - Power on the workload, typical corner
     - at most 72.9 mW
     - 66.69 mW (release 1.4: 85.75 mW); internal 36.05, switching 4.30,
       leakage 1.34 mW; macros 55.81, sequential 4.94, combinational 3.97,
       clock 1.97 mW
   * - Ten register files' own power
     - none
     - 30.81 mW, of which 29.47 mW internal (release 1.4: 49.81 mW and
       48.46 mW)
   * - Idle power, ``make idle-power-compare``
     - at most 30 mW
     - 27.45 mW (release 1.4: 76.22 mW)
   * - Setup slack, ``clk``
     - 1,111 ps, 5% OCV, 33 ps uncertainty
     - +164.5 ps on register paths and +251.4 ps to the outputs at SS;
       +400.0 ps and +409.5 ps at FF
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +9.9 ps at FF, +26.5 ps at SS
   * - ``shift`` mode
     - 10 ns on both clocks
     - +981.0 ps setup
   * - The 20 gates' enables, ``make dmu_low_power-run-gate-report``
     - met with the same margins as every path
     - setup +163.1 ps at SS and +582.3 ps at FF, hold +177.7 ps and
       +88.0 ps
   * - Macro clock pins from the register mean
     - within 55.6 ps
     - -20.3 ps to +4.8 ps at SS, -7.3 ps to +8.5 ps at FF
   * - Hold buffers, in all and at the macro inputs
     - none
     - 2,000 and 255 (release 1.4: 1,653 and 130)
   * - Accumulate loop, worst lane
     - one cycle
     - setup +529.6 ps at SS, hold +20.2 ps at FF
   * - Static IR drop
     - at most 1.8% of 0.7 V (12.6 mV)
     - 7.29 mV on ``VDD`` and 6.95 mV on ``VSS``
   * - SLVT share
     - at most 25%
     - 1.1%
   * - Routing, DRC
     - no violation, no class beyond a stock block's
     - 0 routing violations; DRC clean on sign-off's 36 windows
   * - Coverage, mutants
     - 90%; 85% of the mutants and 70% of the control mutants
     - lines 100% (382), branches 99.2% (132 of 133); 30 of 30 and 20 of 20
       mutants caught
   * - Faults
     - each caught
     - 19 of 19, the two gating faults among them

Open items
----------

* The open items of release 1.4 still stand, and apply to this level where
  they concern the derivative's function and flow. The branch that the bench
  leaves uncovered is the same one.
* The flow added 255 hold buffers at the register files' inputs against
  release 1.4's 130, and 2,000 in all against 1,653. The gated pins land
  within release 1.4's spread of the register mean, but the registers that
  launch the write data and address arrive up to 5 ps ahead of it at FF in
  this tree. Taps aimed ahead of the mean were not tried.
* The gate report and the own clock check read the layout's own extraction,
  whose wire capacitance is about 9.5% above sign-off's.
* The idle figure comes from a zero-delay simulation of the final netlist in
  which registers without a reset start at 0. With the cells' flops started
  from random values instead (two seeds, one-off runs), release 1.4 and this
  level gave the same figures. The register-file model always starts at 0.

Not checked
-----------

Release 1.0's list applies here too. DRC ran on sign-off's draw of 36 of the
die's 147 windows. Power and the drop rest on the register files' typical view
and their stated 2.5 mW, so they are estimates. At idle the flat allowance is
25 of the 27.45 mW.

Release 1.4
===========

Release 1.4 adds ECO 2 on the compact derivative, the level
``dmu_compact_eco2``, beside releases 1.0 to 1.3. It changes two rules of the
configuration ring, as ``doc/interface.rst`` states them:

- The job counter counts products only, the result transfers with
  ``res_exception`` low. With the exception counter unchanged, the two counts
  add up to the results delivered.
- A ``ring_update`` whose bits 4:0 are all zero leaves the enable register as
  it is, so that no update can leave the unit with no lane enabled.

The derivative's base layers are taken as taped out, so the change is made in
metal and vias alone, with seven of the spare cells that release 1.3 carries:
an inverter and a NAND2 of lane 1's western group in front of the job
counter's gate enable, and two NAND2, a NOR2, an OAI22 used as a NAND2 and an
AO22 used as an AND2 of lane 0's eastern group in the enable register's select.
No cell is added, removed, resized or moved. The 17 changed nets are routed on
M2 to M4 with every other net held, so the masks that change are M1, V1, M2,
V2, M3, V3 and M4. V4 to M7 and the supply layers V7 to M9 are unchanged.
Releases 1.0 to 1.3 are unchanged: ``make`` rebuilds their final DEFs byte for
byte, and their sign-off runs still pass.

The RTL and bench changes are patches in ``eco/eco2``, applied after ECO 1's
to a copy of ECO 2's own and kept out of the list that ECO 1, the grade and
the derivative apply (review row D1). The floorplan check reads the committed
list of the spares used (D2).

Views
-----

``make dmu_compact_eco2-views`` builds the GDS, LEF, SS and FF Liberty,
netlist, SPEF and the SDC of both modes under ``build/dmu_compact_eco2/views``.
The LEF and both Liberty files are committed under ``views/dmu_compact_eco2``.
The LEF equals the derivative's below its first line, so a top built for
release 1.3 takes release 1.4 as it is. In the Liberty models the
clock-to-output arc of ``ring_out`` is up to 33 ps slower at SS and the
constraint arcs of ``ring_capture`` moved by up to 18 ps, both against 4 ns
budgets. No ``clk`` arc moved by more than 0.1 ps.

Signed-off figures
------------------

``make signoff`` on a clean clone of commit c22b10c rebuilt the five levels and
gave SIGNOFF PASS on ``signoff/dmu.toml``, ``signoff/dmu_eco1.toml``,
``signoff/dmu_1000.toml``, ``signoff/dmu_compact.toml`` and
``signoff/dmu_compact_eco2.toml`` (31, 32, 32, 32 and 32 checks passed), with
the own checks passing on the five layouts, in 101 min. The final DEFs have
these SHA-256 sums:

======================  ========  ====================================
Level                   Release   Final DEF
======================  ========  ====================================
``dmu``                 1.0       05894bbd7de37f0b..., unchanged
``dmu_eco1``            1.1       dbefec99860bdc70..., unchanged
``dmu_1000``            1.2       5c2998339e08c1c5..., unchanged
``dmu_compact``         1.3       19f52ba47a54c2f5..., unchanged
``dmu_compact_eco2``    1.4       c9ab73573ca91809...
======================  ========  ====================================

``signoff run signoff/dmu_compact_eco2.toml --release`` on the same build
passed as well (32 checks, 16 min). CI passed its 18 steps in 17 min 27 s on a
clean clone of commit efa3b26 with an empty HOME, ECO 2's bench, coverage and
mutants among them (2 min 21 s), and again in 20 min 1 s on a clean clone of
32efa25, after ``make bench`` took its bench files from the design
description. ECO 2's stages need the derivative's routed database and run in
``make signoff`` only. The figures below come from ECO 2's run 17, which that rebuild
repeated (``runs/15_eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - ECO 2
   * - Frozen against the derivative
     - ports, pins, pin order, outline, base layers, clock tree, V4 to M9
     - unchanged
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; at most 17
     - 0, 0, 0, 0; 17
   * - Setup slack, ``clk``
     - 1,111 ps, 5% OCV, 33 ps uncertainty
     - +126.1 ps on register paths and +164.1 ps to the outputs at SS;
       +401.6 ps and +367.1 ps at FF
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +10.3 ps at FF, +31.0 ps at SS
   * - Job counter's gate enable, before and after
     - none
     - setup at SS from the counter flops +838.6 to +758.4 ps, its worst
       (from the reset) +617.8 to +615.9 ps; hold at FF +68.0 to +100.1 ps
   * - Enable flops, before and after
     - none
     - setup at SS +5,725.6 to +5,661.4 ps on ``ring_clk``; hold at FF
       +32.5 to +33.2 ps
   * - Power, typical corner
     - none
     - 85.75 mW
   * - Static IR drop
     - at most 1.8% of 0.7 V (12.6 mV)
     - 9.75 mV on ``VDD`` and 9.04 mV on ``VSS``, as release 1.3
   * - Routing, DRC
     - no violation, no class beyond a stock block's
     - 0 routing violations; DRC clean on eighteen draws of sign-off's
       windows, which cover every window that the changed wires cross
   * - Coverage, mutants
     - 90%; 85% of the mutants and 70% of the control mutants
     - lines 100% (382), branches 99.2% (132 of 133); 30 of 30 and 20 of 20
       mutants caught
   * - Spares left
     - a change of ECO 1's size in any column within 20 µm
     - lane 0: 16 flops and 47 gates, lane 1: 16 and 50, the others 16 and
       52; every row point within 18.4 µm of a group

Open items
----------

* The open items of releases 1.1 and 1.3 still stand for ECO 2.
* Rerouting the touched nets whole changed M4 and V3, which trimming the old
  wires of the nets that only gained a load could have kept. It was not tried.
* While the changed nets were routed, the held clock nets were special wiring,
  so the new wires keep the default spacing to them and not the clock nets'
  doubled spacing.
* The one branch that the bench leaves uncovered is the lane register's hold
  when ``exception_seen`` is high at a counting edge (``dmu_counters.sv``, the
  ``else`` of the lane register). With the job counter's gate opening on
  products only, that edge no longer comes, so ECO 1's condition is now
  redundant. ECO 2's patch leaves it in place.
* ``make bench CHECK_DESIGN=...`` on a patched copy compiled the bench in
  ``tb/`` rather than the copy's, until ``tools/checks.mk`` took the bench files
  from the design description. Sign-off's bench check always read the copy's
  own files.

Not checked
-----------

Release 1.0's list applies here too. DRC ran on sign-off's sampled windows, 36
of the die's 147 a run. Eighteen draws (the whole run and runs of ``--only
drc`` with seeds 1 to 17) all passed, and together covered the ten windows that
the changed wires cross. The rest of the die is covered only as far as release
1.3's draws and these reach. Power and the drop rest on the register files'
typical view and their stated 2.5 mW, so they are estimates.

Release 1.3
===========

Release 1.3 adds the compact derivative, the level ``dmu_compact``, beside
releases 1.0, 1.1 and 1.2. The derivative is release 1.1's function, from
``rtl/`` with ECO 1's patches, at release 1.1's 900 MHz and budgets, laid out
anew in a shorter outline of the same height: 202.122 µm by 59.94 µm
(12,115.2 µm², 15.7% less than release 1.1), which release 1.1's netlist fills
to 63.0% at the start. Its ports are release 1.1's, and its pin sides too, but
the pin places and order are its own, so a top connects it through the same
netlist but must place it and route to it anew (see the integration notes).
Releases 1.0, 1.1 and 1.2 are unchanged: ``make`` rebuilds their final DEFs
byte for byte, and their sign-off runs still pass.

The derivative differs from release 1.1 in its floorplan and grid. Its lanes
are 35 µm wide, derived from each lane's placed cells in release 1.1, with the
accumulator in two rows per digit bit (review row C3). Its M9 straps alternate
between the rails from the row segments beside the register files, so that
every segment gets a strap of each rail (C2), and the register files' via
stacks have two cuts at every level, as in the grade. It also carries 25
groups of spare cells, 437 cells in all, for metal-only changes: in every lane
and in the centre column four groups of tied gates, a clock gate and scan
flops within 20 µm of every row, and four ring-clock flops by the ring logic.
The spare flops sit on the scan chains (C1, C4, C5).

Views
-----

``make dmu_compact-views`` builds the GDS, LEF, SS and FF Liberty, netlist,
SPEF and the SDC of both modes under ``build/dmu_compact/views``. The LEF and
both Liberty files are committed under ``views/dmu_compact`` and compared with
the rebuilt ones at sign-off. The LEF is the derivative's own and not
pin-compatible with release 1.1's, while the ports are the same. The scan
chains are longer by the spare flops: eight of 982 or 983 flops and a ring
chain of 151.

Signed-off figures
------------------

``make signoff`` on a clean clone of commit 54e388a rebuilt the four levels
and gave SIGNOFF PASS on ``signoff/dmu.toml``, ``signoff/dmu_eco1.toml``,
``signoff/dmu_1000.toml`` and ``signoff/dmu_compact.toml`` (31, 32, 32 and 32
checks passed), with all own checks passing on the four layouts, in 74 min
(``runs/14_compact.rst``). The final DEFs of releases 1.0, 1.1 and 1.2 came
out byte for byte as before (SHA-256 05894bbd..., dbefec99... and
5c299833...), and the derivative's equals run 15's (19f52ba4...).
``signoff run signoff/dmu_compact.toml --release`` on the same build passed as
well (32 checks). CI passed its 17 steps in 17 minutes on a clean clone of
commit a3a1f42 with an empty HOME, the derivative's placement, equivalence,
early run and floorplan check among them. The figures below come from the
derivative's run 15, which that rebuild repeated.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - Compact derivative
   * - Setup slack, ``clk`` at SS
     - 1,111 ps, 5% OCV, 33 ps uncertainty
     - +126.1 ps on register paths and +163.5 ps to the outputs; at FF
       +401.9 ps and +366.5 ps. This table first gave +401.9 ps as the FF
       figure, which is the register paths' alone.
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +10.3 ps at FF, +30.8 ps at SS
   * - ``shift`` mode
     - 10 ns on both clocks
     - +975.7 ps setup, +10.3 ps hold
   * - Port skew at SS, ``clk`` and ``ring_clk``
     - within sign-off's bar for each clock
     - 9.4 ps and 2.3 ps
   * - Frozen against release 1.1
     - ports
     - unchanged
   * - Outline
     - at most 12,130 µm², 59.93 µm to 59.95 µm tall
     - 12,115.2 µm², 202.122 µm by 59.94 µm, 63.0% at the start
   * - Cells
     - at most 96,000
     - 31,540 synthesized, 36,370 placed (437 of them spares),
       5,777.6 µm²
   * - SLVT share
     - at most 25% of cells
     - 1.3%
   * - Power, typical corner
     - none
     - 85.75 mW, register files at 2.5 mW each
   * - Static IR drop
     - at most 1.8% of 0.7 V (12.6 mV)
     - 1.39% (9.75 mV) on ``VDD``, 1.29% (9.04 mV) on ``VSS``
   * - Lane and block interval, latency
     - at most 16, 3.2 and 32 cycles
     - 15.98 and 3.196 cycles, 31 cycles
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% and 100%, 30 and 20
   * - Scan chains
     - balanced, no chain mixes clocks
     - eight of 982 or 983 flops, ring chain of 151
   * - Accumulate loop
     - one cycle
     - +525.5 ps setup at SS, +22.3 ps hold at FF
   * - Lane density, placed
     - routes clean
     - 52.7% to 75.1% by column, no global-route overflow left, no
       detailed-route violation

Open items
----------

* The open items of release 1.1 still stand for the derivative, since its
  function and testbench are release 1.1's.
* No metal-only change has been made on the spare cells. The floorplan check
  holds their contents, ties, chains and reach on the layout, and the count
  follows ECO 1, but no ECO has used them yet.
* The placed density runs up to 75.1% in lane 2 and 72.9% in the centre
  column, about 10 points over the arithmetic, because the placer packs the
  shared logic there. It routed clean, with the tightest global-route area at
  109%.
* Sign-off's fault runs copy only named files over 1 MB once the build passes
  3 GB, so every own-check fault of the four levels names the files that it
  reads. A fault added later must do the same.

Not checked
-----------

Release 1.0's list applies to the derivative too. DRC ran on sign-off's
sampled windows, with no violation. Power and the drop rest on the register
files' typical view and their stated 2.5 mW, so they are estimates.

Release 1.2
===========

Release 1.2 adds a 1,000 MHz grade, the level ``dmu_1000``, beside release
1.1 (commit 3df2fe4). The grade is release 1.1's function, from ``rtl/`` with
ECO 1's ``eco/rtl.patch``, synthesized and laid out anew for a 1.000 ns core
clock in the same outline, with the same pins, pin order and register-file
places, so that a top can place either macro in the same slot. Releases 1.0
and 1.1 are unchanged: ``make`` rebuilds both to the same final DEFs, byte for
byte, and their sign-off runs still pass.

The grade differs from release 1.1 in its implementation only. Synthesis and
every repair run at 1,000 ps, the signal pins are copied from release 1.1's
LEF, and the register files' supply via stacks have two cuts at every level
(review row G2). The request and result budgets keep their absolute 445 ps
and 500 ps, the crossing bound is one core period, and each register file is
taken as 2.78 mW. The grade's section of the specification gives the limits
and every rule that counts ``clk`` cycles against ring periods at 10:1.

The testbench patch of ECO 1 changed for the grade (review row G3). Its
ring-first overlap step now counts the stop before the ring release in
``clk`` cycles, so the same results are in flight at 1.0 and 1.111 ns, and
row E5's fault is now a sign-off fault of both release 1.1 and the grade.
Release 1.1's database does not depend on the testbench and is unchanged.

Views
-----

``make dmu_1000-views`` builds the GDS, LEF, SS and FF Liberty, netlist,
SPEF and the SDC of both modes under ``build/dmu_1000/views``. The LEF and
both Liberty files are committed under ``views/dmu_1000`` and compared with
the rebuilt ones at sign-off. The LEF equals release 1.1's below its first
line, so the two macros are pin-compatible. The timing models are the
grade's own, with ``clk`` at 1.000 ns.

Signed-off figures
------------------

``make signoff`` on a clean clone of commit fd14a66 rebuilt release 1.0,
ECO 1 and the grade, and gave SIGNOFF PASS on ``signoff/dmu.toml``,
``signoff/dmu_eco1.toml`` and ``signoff/dmu_1000.toml`` (31, 32 and 32
checks passed), with all own checks passing on the three layouts, in 48 min.
Releases 1.0 and 1.1 rebuilt to the same final DEFs as before. ``signoff run signoff/dmu_1000.toml --release``
passed as well (``runs/13_grade_1000.rst``). CI passed its 13 steps in 14
minutes on a clean clone, the grade's bench, placement, equivalence, early
run and floorplan check among them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - 1,000 MHz grade
   * - Setup slack, ``clk`` at SS
     - 1,000 ps, 5% OCV, 33 ps uncertainty
     - +90.5 ps (+287.1 ps at FF)
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +10.0 ps at FF, +31.3 ps at SS
   * - ``shift`` mode
     - 10 ns on both clocks
     - +853.4 ps setup, +10.0 ps hold
   * - Port skew at SS, ``clk`` and ``ring_clk``
     - within sign-off's bar for each clock
     - 18.1 ps and 4.1 ps
   * - Frozen against release 1.1
     - ports, pins, pin order, outline
     - unchanged
   * - Cells
     - at most 96,000
     - 31,787 synthesized, 36,679 placed, 5,767.3 µm²
   * - SLVT share
     - at most 25% of cells
     - 1.6%
   * - Power, typical corner
     - none
     - 94.8 mW, register files at 2.78 mW each
   * - Static IR drop
     - at most 1.8% of 0.7 V (12.6 mV)
     - 1.56% (10.9 mV)
   * - Lane and block interval, latency
     - at most 16, 3.2 and 32 cycles
     - 15.98 and 3.196 cycles, 31 cycles
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% and 100%, 30 and 20
   * - Scan chains
     - balanced, no chain mixes clocks
     - eight of 970 or 971 flops, ring chain of 147
   * - Accumulate loop
     - one cycle
     - +379.4 ps setup at SS, +20.2 ps hold at FF

Open items
----------

* The open items of release 1.1 still stand for the grade, since its
  function and testbench are release 1.1's.
* The grade's setup margin, +90.5 ps, is a placement outcome. The first
  layout with the release's pin placer gave +54.1 ps on the same path.
* The rail stacks keep one cut at M5 to M6. Only the register files' stacks
  were doubled, since they set the drop.

Not checked
-----------

Release 1.0's list applies to the grade too. DRC ran on sign-off's sampled
windows. The wider M5 pads of the doubled stacks were checked by the kit's
deck on the grid alone, where they add markers of a class that release 1.0
already has at every V5 and V7 cut, and the routed layout has no router
violation. Power and the drop rest on the register files' typical view and
their stated 2.78 mW, so they are estimates.

Release 1.1
===========

Release 1.1 adds ECO 1 to release 1.0: a ring capture now loads bits 7:5 with
the lane that produced the most recent product delivered on the result port,
so service software and the testbench can tell which lane produced a result.
The field reads 7 after ``rst_n`` until the first product, an exception
result leaves it as it was, and it reaches the ring with the job and exception
counts through the holding register and the snapshot, so a capture returns a
lane and two counts that the unit held together at one ``clk`` edge. The low
ring byte now resets to 8'hFF, an update still copies bits 4:0 alone, and bits
7:5 are read only. Ports, ring length, pins, outline and the rest of the
function are those of release 1.0. The interface document, the specification
and the integration notes describe 1.1 and mark the field as added by ECO 1.

The change was made as an ECO on release 1.0's routed database, which stays
as it was: ``make`` still rebuilds it byte for byte, and ``signoff/dmu.toml``
still signs it off. The RTL and testbench changes are the patches in
``eco/``, and ``flow/eco1.tcl`` makes the netlist change that a compare of
the patched RTL's synthesis with the release netlist calls for. It added 15
scan flops, 21 gates and 16 hold buffers, removed three gates, moved no cell
and rerouted 102 nets (``runs/12_eco1.rst``).

Views
-----

``make eco1-views`` builds the GDS, LEF, SS and FF Liberty, netlist, SPEF
and the SDC of both modes under ``build/eco1/views``. The LEF and both
Liberty files are committed under ``views/eco1``, next to release 1.0's, and
compared with the rebuilt ones at sign-off. The LEF equals release 1.0's but
for its first line, since the ECO kept every pin and the routing layers. The
timing models were written anew from the ECO's layout, one corner at a time,
as for release 1.0.

Signed-off figures
------------------

``make signoff`` on a clean clone of commit 9dec24f rebuilt release 1.0 and
then ECO 1, and gave SIGNOFF PASS on both ``signoff/dmu.toml`` and
``signoff/dmu_eco1.toml``, with all own checks passing on both layouts.
``signoff run signoff/dmu_eco1.toml --release`` passed as well
(``runs/12_eco1.rst``). The ECO's run adds the ``frozen`` check against
release 1.0's final DEF and goals on its figures.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - ECO 1
   * - Setup slack, ``clk`` at SS
     - 1,111 ps, 5% OCV, 33 ps uncertainty
     - +181.8 ps (1.0: +181.8 ps)
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +9.7 ps at FF, +30.6 ps at SS (as 1.0)
   * - At the ECO's own registers
     - as above
     - +716.7 ps setup at SS, +13.2 ps hold at FF
   * - ``shift`` mode
     - 10 ns on both clocks
     - +980.2 ps setup, +9.7 ps hold
   * - Port skew at SS, ``clk`` and ``ring_clk``
     - within sign-off's bar for each clock
     - 10.8 ps and 18.3 ps (1.0: 10.4 ps and 18.0 ps)
   * - Frozen
     - ports, pins, pin order, outline, placement
     - unchanged, with the three removed gates listed
   * - ECO cells
     - at most 60 added, 3 removed, 0 moved, 0 resized
     - 52 added, 3 removed, 0 moved, 0 resized
   * - Nets rerouted
     - at most 120
     - 102
   * - Cells
     - about 48,000 (an estimate)
     - 31,540 synthesized, 36,142 placed, 5,725.2 µm²
   * - Power, typical corner
     - none
     - 85.7 mW
   * - Static IR drop
     - at most 2%
     - 1.65% (11.5 mV)
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% and 100%, 30 and 20
   * - Scan chains
     - balanced, no chain mixes clocks
     - eight of 970 or 971 flops, ring chain of 147
   * - Accumulate loop
     - one cycle
     - +524.1 ps setup at SS, +18.6 ps hold at FF

Open items
----------

* The testbench checks the field exactly when one lane takes the work, or two
  lanes take a light stream in turn. Under heavy traffic on several lanes it
  checks only that the field names an enabled lane.
* A copy torn between the lane and the counts is caught by chance: two such
  faults planted by hand were caught in 9 and 6 runs of 10.
* No test runs the job counter through a wrap (review row E4). The two
  overlapping reset orders of row E5 are tested at one timing each.
* The lane recorded for an exception result is not seen, since exception
  results never set the field.
* The bench run ``+test=latency,lane_field +seed=2`` holds two tests, because
  the design check allows twelve runs. ``make bench BENCH_TESTS=lane_field``
  therefore finds no run of its own.
* The open items of release 1.0 below still stand, except that the lane of a
  product is now visible through the ring.

Not checked
-----------

Release 1.0's list below applies to 1.1 too. The ECO stage was judged by its
outcome, through the frozen, routing, equivalence and timing checks, and not
by a second implementation. DRC on the ECO's layout ran on the sampled
windows of each run, and on eight more draws (``--seed`` 1 to 8) without a
violation. Whether those windows held every new cell was not read out.

Release 1.0
===========

Release 1.0 of the decimal multiply unit is the five-lane ``dmu`` macro at commit
3780f09. Its RTL was frozen at commit 6859f21 together with the outline, and
has not changed since. The layout, the hand-off views and every figure below
come from ``make signoff`` on a clean clone of commit 15cd12d, which differs
from 3780f09 only in documents and run records.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL
     - ``rtl/``, with the file list in ``design.json``
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps and fF
   * - LEF abstract, SS and FF Liberty
     - committed under ``views/``, and rebuilt by ``make views``
   * - GDS, final netlist, SPEF, SDC of both modes
     - built by ``make views`` under ``build/views``, not committed
   * - Integration notes
     - ``doc/integration.rst``: pins, supply, clocks, budgets, resets, ring,
       scan and what each view holds
   * - Sign-off configuration
     - ``signoff/dmu.toml`` with the locked limits and the open items

``make views`` rebuilds the layout from the RTL when it is missing and then
writes the views. The layout is repeatable: two clean builds gave the same
final DEF, byte for byte, and the sign-off run compares the committed LEF and
Liberty files with the rebuilt ones. The GDS carries the ten register files as
empty cells of their name (``fakeregfile_64x64``), because the kit has no layout
for them. The integrator must merge the memory layout at the top.

Signed-off figures
------------------

Both runs below were made on the build of the clean clone of 15cd12d
(``runs/11_release.rst``). ``make signoff`` gave SIGNOFF PASS, with the lock,
goals, record, rebuilt and faults checks passing, and all seven of the
project's own checks passed. ``signoff run signoff/dmu.toml --release`` on
the same build gave SIGNOFF PASS as well. The trial top for the views
(``make views-trial``), added after 15cd12d, routed all 437 signal pins of the
same committed views with no router violation.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Target
     - Signed off
   * - Setup slack, ``clk`` at SS
     - 1,111 ps, 5% OCV, 33 ps uncertainty
     - +181.8 ps
   * - Hold slack
     - met at SS and FF, 8 ps uncertainty
     - +9.7 ps at FF, +30.6 ps at SS
   * - ``shift`` mode
     - 10 ns on both clocks
     - +980.3 ps setup, +9.7 ps hold
   * - Clock skew
     - within sign-off's bar
     - 26.7 ps
   * - Port skew at SS, ``clk`` and ``ring_clk``
     - within sign-off's bar for each clock
     - 10.4 ps and 18.0 ps
   * - Lane and block interval
     - at most 16 and 3.2 cycles
     - 15.98 and 3.196 cycles
   * - Latency
     - at most 32 cycles
     - 31 cycles
   * - Outline
     - 14,371.0 to 14,371.5 µm², 239.75 to 239.77 by 59.93 to 59.95 µm
     - 14,371.2 µm², 239.76 by 59.94 µm
   * - Cells
     - about 48,000 (an estimate)
     - 31,552 synthesized, 36,093 placed, 5,717.2 µm²
   * - SLVT share
     - at most 25%
     - 1.0%
   * - Power, typical corner
     - none
     - 85.7 mW, of which 74.8 mW in the register files
   * - Static IR drop
     - at most 2%
     - 1.65% (11.5 mV)
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
   * - Mutants
     - 26 of 30 and 14 of 20
     - 30 and 20
   * - DRC
     - no class beyond a stock block's
     - 0 violations in the sampled windows
   * - Accumulate loop
     - one cycle
     - +524.2 ps setup at SS, +18.6 ps hold at FF (``make loop-report``)

Open items
----------

* The four-state check with ``rst_n`` released before the ring was ever reset
  fails (``xcheck_core_alone`` in ``signoff/pending``). The order lies outside
  the power-up rule. In two states the unit works in that order, from 8 random
  start states and from all 32 enable values with every pick (``make
  reset-order``), so the failure is four-state pessimism. The rule stays
  because a four-state simulation of the top would see ``req_ready`` unknown.
* The table read check runs as an extra bench, because the design's own bench
  may not bind into the design. At a release only the design's own bench
  counts, and there the mutant that reads on a zero digit is not caught. It
  changes only power. The check counts reads in total, not per lane or job.
* The lane that serves a request is not visible at the ports, so lane tests
  steer work by the enables alone.
* The block interval has 0.004 cycles of margin by construction (16 cycles
  over five lanes, less the end effects of the workload).
* 296 scan hops still cross clock-tree leaves and take about 100 hold
  buffers.
* The timing models cover ``func`` mode only. ``rst_n`` and ``ring_rst_n``
  carry only the setup arc of the block's bound on asynchronous inputs.

Not checked
-----------

* DRC ran the flow's KLayout deck on 36 of the 168 windows of 10 µm at each
  run. Eight more runs with the seeds 1 to 8 drew 288 more windows, with
  overlaps, and found no violation. Windows that no run drew were not checked.
* ASAP7 has no antenna rules, so antennas were not checked.
* ASAP7 has no LVS deck. The sign-off's lvs check traces the GDS's metal and
  vias to every pin, supplies included, and holds each cell to its library
  layout. No device is extracted, and the register files are black boxes
  taken as their LEF pins.
* The register files have a typical-only timing view. Paths through them are
  estimates at SS and FF.
* Their power is the specification's 2.5 mW each, on top of the view's own,
  so the power and IR-drop figures are estimates.
* Power comes from the workload run without cell delays, so glitch power is
  left out.
* The register files have no memory test.
