=================
Release 1.0 notes
=================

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
   * - Clock skew, port skew
     - within sign-off's bars
     - 26.7 ps, 18.0 ps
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
