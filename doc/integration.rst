===========================
Integrating the dmu macro
===========================

``dmu`` is a flat hard macro in ASAP7, one for each core and sixteen on the
chip. It sits in the strip between the load-store unit to the north and the
store queue to the south, takes requests on its north edge and returns results
on its south edge. The macro is 239.76 µm by 59.94 µm, an outline fixed at RTL
freeze. A compact derivative of the same function fits a slot of 202.122 µm in
the same strip (see `Compact derivative`_). The macro is placed unrotated and
unmirrored, because its pin sides follow the data flow of the strip.

Views
-----

Each level of the macro has hand-off views of its own, built from its own
routed layout. The LEF and the two Liberty models of each level are committed,
and its sign-off run compares them with the ones just built. Each committed
view names the make target and script that wrote it on its first line.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Level
     - Built by
     - Under
     - Committed under
   * - Release 1.0
     - ``make views``
     - ``build/views``
     - ``views/``
   * - Release 1.1 (ECO 1)
     - ``make eco1-views``
     - ``build/eco1/views``
     - ``views/eco1/``
   * - 1,000 MHz grade (``dmu_1000``)
     - ``make dmu_1000-views``
     - ``build/dmu_1000/views``
     - ``views/dmu_1000/``
   * - Compact derivative (``dmu_compact``)
     - ``make dmu_compact-views``
     - ``build/dmu_compact/views``
     - ``views/dmu_compact/``

Release 1.1's LEF equals release 1.0's but for its first line, because the
ECO kept every pin, so a top laid out with 1.0's LEF takes 1.1 without a
change. The 1,000 MHz grade is release 1.1's function laid out again for a
1.000 ns core clock, as the specification describes. Its LEF has release 1.1's
pins, with the same names, places, layers and order, and the same outline and
supply pins. The grade's sign-off checks its ports, pin places, pin order and
outline against release 1.1's layout. The two macros are therefore
pin-compatible, and either one fits the same slot of the top. The compact
derivative keeps release 1.1's ports but has its own outline, pin places and
supply straps, so it needs a slot of its own. The first line of each of its
views names ``make dmu_compact-views`` and the routed layout of the compact
derivative. Every level's LEF names the macro ``dmu``, so a top reads the views
of one level only.

The timing models, the netlist, the SPEF and the GDS are each level's own. The
grade's Liberty models are written with ``clk`` at 1.000 ns, so their arcs,
their minimum period and the setup arcs of the resets differ from release
1.1's. A top must be timed with the models of the macro that it places.

Every level's views hold the same kinds of data:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - ``dmu.gds``
     - merged layout of the macro, with the SRAMs as empty cells of their name,
       because the kit has no layout for them
   * - ``dmu.lef``
     - abstract with the outline, every port as a pin on its edge and layer,
       ``clk`` and ``ring_clk`` as clock pins, obstructions over the whole
       outline on M1 to M7, and the ``VDD`` and ``VSS`` straps on M8 and M9 as
       supply pins
   * - ``dmu.v``
     - final Verilog netlist with the scan chains stitched
   * - ``dmu_slow.lib``, ``dmu_fast.lib``
     - timing models in ``func`` mode at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), each written with its corner alone
   * - ``dmu.spef``
     - extracted parasitics of the routed macro
   * - ``dmu_func.sdc``, ``dmu_shift.sdc``
     - the block's constraints for each mode as read on the routed macro, in ps
       and fF

Only the M8 and M9 supply straps lie above M7, so the top may route and run its
own straps over the macro on those two layers. The obstructions end at the
outline, so the macro can abut its neighbours.

Timing models
~~~~~~~~~~~~~

The Liberty models describe ``func`` mode, with ``scan_en`` held at 0. They
carry these arcs:

* setup and hold to ``clk`` on the request inputs, ``res_ready`` and
  ``scan_in[7:0]``, and to ``ring_clk`` on ``ring_in``, ``ring_shift``,
  ``ring_capture``, ``ring_update`` and ``scan_in[8]``
* clock to output from ``clk`` on ``req_ready``, the result outputs and
  ``scan_out[7:0]``, and from ``ring_clk`` on ``ring_out`` and ``scan_out[8]``
* the insertion delay of each internal clock tree (minimum and maximum clock
  tree path), the minimum period and the minimum pulse width on ``clk`` and
  ``ring_clk``

Early delays stand in the arcs with an ``sdf_cond``, late ones in the others.
``res_product[1]`` is always 0 and has no arc. ``scan_en`` has none either,
because it is a constant in each mode. ``rst_n`` and ``ring_rst_n`` have only a
setup arc, from the block's bound on asynchronous inputs of one core period
(1.111 ns, and 1.000 ns in the 1,000 MHz grade). Each is
released through a synchronizer inside the macro, so the top times them as
asynchronous inputs. The models were written from the block's constraints
without their input drivers, so that the top's own drivers are counted once.
The area is the macro's footprint, 14,371.2 µm² at every level but the
compact derivative, whose models give its 12,115.2 µm².

Scan shift is not in the models. In ``shift`` mode the block was signed off
with every port at 4 ns each way against the 10 ns shift clock and 0 ns for
hold, so the top must keep its own scan paths within that budget: at most 4 ns
from its launching register to ``scan_in``, and at most 4 ns from ``scan_out``
to its capturing register. ``scan_en`` is static in both modes and must settle
at least one shift period before the first shift or capture edge. Flat timing
of the top with ``dmu.v``, ``dmu.spef`` and ``dmu_shift.sdc`` gives the exact
figures where the top needs them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Pins
     - Place
   * - North
     - ``req_valid``, ``req_ready``, ``req_multiplicand``,
       ``req_multiplicand_len``, ``req_multiplier``, ``req_multiplier_len``,
       ``req_tag`` (207 pins on M5)
     - a 41.0 µm span, 77.34 µm to 118.34 µm from the west edge, between the
       SRAM columns of lanes 1 and 2
   * - South
     - ``res_valid``, ``res_ready``, ``res_product``, ``res_zero``,
       ``res_exception``, ``res_tag`` (202 pins on M5)
     - a 60 µm span, 67.88 µm to 127.88 µm from the west edge, under the
       front end and collector
   * - West
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
       ``ring_out``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``scan_en``, ``scan_in``, ``scan_out`` (28 pins on M4)
     - along the full height
   * - East
     - none
     -

The LEF gives each pin's exact position. The top routes no signal across the
macro, which uses all metals from M1 to M9.

The pins sit on the macro's own M4 and M5 tracks, at the kit's 0.048 µm pitch
and offset. The macro's origin must therefore lie on a multiple of 0.048 µm in
both directions, or the top's router finds no access to the pins. A multiple of
0.432 µm in x and 2.16 µm in y is a multiple of the site width and row height too.
``make views-trial`` places the macro at (32.4, 21.6) µm in a top of its own
and routes a net to each of the 437 signal pins with no router violation. At
(30, 20) µm the router finds no access point for ``clk``.

Supply
------

The supply pins are ``VDD`` and ``VSS``, drawn as every M8 and M9 strap of the
macro. M9 straps 1.6 µm wide run north to south every 10.8 µm for each rail,
and two narrower straps of each rail cross every SRAM. M8 straps run east to
west at the same pitch. The top connects its grid to the M9 straps. On the
full-rate workload at the typical corner the macro draws 85.7 mW: 10.8 mW in
the standard cells and 74.8 mW in the ten SRAMs. Sign-off adds the specification's 2.5
mW for each SRAM to the power of their timing view, so the SRAM share is
pessimistic. The 1,000 MHz grade takes 2.78 mW for each SRAM, and its macro
draws 94.8 mW on the same workload at 1.0 ns, 83.0 mW of it in the SRAMs.

The static IR-drop limit is split between the levels. The macro keeps its own
drop within 2% of the supply, measured from its M9 pins to its cells and SRAMs.
The drop of the top's grid up to those pins adds to it, so the top must hold
the drop of its grid to the chip's budget less the macro's 2%. The 1,000 MHz
grade keeps its own drop within the same 12.6 mV, so the top's share does not
change with the grade it places.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 900 MHz (1,000 MHz in the grade)
     - the core clock, locked to one eighth of the DDR5-7200 transfer rate, or
       of DDR5-8000 for the grade. The load-store unit and the store queue run
       on the same clock.
   * - ``ring_clk``
     - 100 MHz
     - the chip's configuration ring clock, asynchronous to ``clk``
   * - both, in ``shift``
     - 100 MHz
     - the scan shift clock

Both clocks enter as ports and the macro makes no divided or generated clock.
The Liberty views carry the insertion delay of the internal trees. The port
budgets count from the mean clock arrival at the macro's port registers. They
are the same in ps for every level, so in the 1,000 MHz grade the outside
keeps the same time and the macro's side gets 111 ps less.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Budget
   * - request inputs and ``res_ready``
     - arrive at most 445 ps after the ``clk`` edge
   * - ``req_ready`` and the result outputs
     - leave 500 ps of the cycle to the outside
   * - ``ring_*``
     - 4 ns each way on ``ring_clk``
   * - all ports in ``shift``
     - 4 ns each way against their 10 ns clock
   * - drive and load
     - each input, the clocks included, is driven as by ``BUFx2_ASAP7_75t_L``,
       and each output drives 4 fF

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low, asserted asynchronously at the pin and released inside the
macro through a two-flop synchronizer. Each must be held for at least 8 cycles
of its own clock, with that clock running, because the control registers clear
synchronously. During scan shift both resets are held inactive.

At power-up the top must assert both resets, and release ``rst_n`` no earlier
than ``ring_rst_n``. The lane enables live in the ring domain. If the core
leaves reset first, the unit serves only the lanes whose enables came up set,
or holds ``req_ready`` low, until the ring reset sets them all. That is safe in
hardware, as the specification's reset section shows, but a four-state
simulation of the top then sees ``req_ready`` unknown for good, which is why
the rule stands. After power-up the two resets are independent. The top may reset either domain alone, for example the ring
without disturbing traffic.

Configuration ring for software
-------------------------------

Each macro holds a 72-bit ring register with the lane enables in bits 4:0,
the lane of the last product in bits 7:5 (added by ECO 1 in release 1.1), the
job counter in bits 39:8 and the exception counter in bits 71:40. On the chip
the macros are chained, ``ring_out`` of one into ``ring_in`` of the next, and
``ring_clk``, ``ring_shift``, ``ring_capture`` and ``ring_update`` are common
to all macros on the chain. A chain of N macros is therefore a shift register
of 72N bits, and a full pass takes 72N shifts, 11.5 µs for sixteen macros at
100 MHz.

Software works the ring in passes:

#. Raise ``ring_capture`` for one ``ring_clk`` cycle. Each macro loads its
   enables and a recent snapshot of its counters.
#. Raise ``ring_shift`` for 72N cycles. At each shift the controller samples
   the last macro's ``ring_out`` and drives the first macro's ``ring_in``. The
   bits come out least significant first, starting with the last macro of the
   chain, whose ``ring_out`` reaches the controller. Bits driven in the same
   order land in the same places, and a value sent back unchanged restores the
   ring.
#. To change the enables, send the new enable bits in place of the old ones
   during that pass, and then raise ``ring_update`` for one cycle. Each macro
   copies bits 4:0 of its ring register into its enable register. The lane
   field and the counter fields are read only.

Capture, update and shift should be raised one at a time. If several are high
together, only capture acts, or else update. The counters count delivered
results and delivered exception results, wrap at 2^32 and are read a few
``ring_clk`` periods behind. A macro whose enables are all clear accepts no
requests, and its core then stalls on a decimal multiply until software enables
a lane again. After ``ring_rst_n`` all five lanes are enabled and the low byte
reads 8'hFF. The lane field names the lane of the last product that the
captured job count includes, or 7 before the first product after ``rst_n``, so
service software can tie a failing result to its lane without taking the unit
apart.

The ring ports have 4 ns each way on ``ring_clk``, which leaves ample time for
the wire from one macro's ``ring_out`` to the next macro's ``ring_in``. Hold on
that wire depends on the ``ring_clk`` skew between the two macros, which the
top's timing covers.

Scan
----

The macro has nine scan chains, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 hold the ``clk`` flops, 969 each, and chain 8
holds the 144 ``ring_clk`` flops. In shift mode ``scan_en`` is 1, both
clocks run at 100 MHz and both resets are inactive. The capture cycle is timed
by the functional constraints. Because ``scan_en`` also opens the test enable
of all clock gates, it must be 0 in functional operation.

Every scan flop inverts, and the stitching adds inverters of its own, so each
chain's polarity, order and length must be taken from the final netlist. The
four flops of the two reset synchronizers are not on any chain. The SRAMs are
not covered by scan, but their read registers are on the chains.

These lengths are release 1.0's. Release 1.1 has four ``clk`` chains of 970
flops, four of 971 and a ring chain of 147, and so has the 1,000 MHz grade.
The compact derivative has four of 982, four of 983 and a ring chain of 151,
because its spare flops are on the chains. The final netlist of each level
gives its own.

Compact derivative
------------------

The compact derivative, ``dmu_compact``, is release 1.1's function laid out
again for a shorter slot in the same strip, with spare cells for metal-only
changes. The specification describes it in a section of the same name. Its
clocks, port budgets, resets and ring are release 1.1's, and its Liberty models
carry the same arcs, taken from its own layout. This section gives what differs
for a top.

The outline is 202.122 µm by 59.94 µm (12,115.2 µm²), the area in its Liberty
models. The pin sides are release 1.1's, but the pin places and their order are
the derivative's own:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Pins
     - Place
   * - North
     - the 207 request pins on M5
     - 63.95 µm to 100.72 µm from the west edge
   * - South
     - the 202 result pins on M5
     - 53.68 µm to 113.48 µm from the west edge
   * - West
     - the 28 clock, reset, ring and scan pins on M4
     - 0.78 µm to 59.15 µm from the south edge
   * - East
     - none
     -

A top laid out for release 1.1 must therefore place the macro again and
reroute to its pins, although the top's netlist does not change. The ports
keep release 1.1's names, widths and directions, which sign-off's ``frozen``
check holds against release 1.1's layout. The pins sit on the M4 and M5 tracks
as in the release, so the origin rule of `Pins`_ applies. ``make
dmu_compact-run-views-trial`` places the derivative at (32.4, 21.6) µm in a top
of its own and routes a net to each of the 437 signal pins with no violation.

The M8 and M9 supply straps are the derivative's own. Its M9 straps alternate
between ``VSS`` and ``VDD`` from west to east, 4.1 µm to 5.4 µm apart, and the
straps of each rail are at most 10.8 µm apart, so the top connects its grid to
them where the LEF places them. On the full-rate workload at the typical
corner the derivative draws 85.75 mW. Its own drop has the same limit of
12.6 mV, so the top's share of the drop budget does not change.

The scan chains are longer than release 1.1's, because the spare flops are on
them (see `Scan`_). The top's scan pattern generation must take the
derivative's chain lengths, polarities and order from its final netlist.

The spare cells need nothing from the top. Their inputs are tied inside the
macro, and the spare flops are clocked by the macro's own trees and sit on its
chains.

ECO 2 on the compact derivative
-------------------------------

Release 1.4 is the compact derivative with ECO 2, a change in metal and vias
alone. Ports, pins, pin order, outline, cells and clock tree are the
derivative's, so a top built for release 1.3 takes release 1.4 without any
change to its netlist or floorplan. The LEF in ``views/dmu_compact_eco2``
equals the derivative's below its title line. The Liberty models are new. Ring bit 0,
which drives ``ring_out``, gained a load, so the clock-to-output arc of
``ring_out`` is up to 33 ps slower at SS (15 ps at FF), and the setup and hold
arcs of ``ring_capture``, whose inverse now also feeds change B, moved by up to
18 ps. Both are on ``ring_clk`` with 4 ns budgets. No ``clk`` arc moved by more
than 0.1 ps.

Two rules change for the top, both stated in ``doc/interface.rst``:

- The job counter in ring bits 39:8 now counts products only, so software
  that wants the number of results delivered adds the exception counter to it.
- A ``ring_update`` whose bits 4:0 are all zero leaves the enables as they
  were. Software that cleared every enable to stop the unit now finds it still
  taking requests on the lanes that were enabled, and must disable lanes by
  leaving at least one enabled, or stop sending requests.

The masks that change are M1 to M4 and V1 to V3. The base layers, the upper
signal layers V4 to M7 and the supply layers V7 to M9 are the derivative's.

Low-power derivative
--------------------

Release 1.5 is release 1.4's function with the register files' clocks gated by
their port enables, the level ``dmu_low_power``. Its ports, pin places and
order, outline and supply pins are release 1.4's, and the LEF in
``views/dmu_low_power`` equals release 1.4's below its title line, so a top
built for release 1.4 takes it in the same slot without any change to its
netlist or floorplan. The function at the ports is release 1.4's cycle for
cycle, and the ring registers and their rules are unchanged.

The top's power budget can count on these figures, at the typical corner with
each register file at the specification's 2.5 mW:

=========================================  ============  ===============
Figure                                     Release 1.4   Release 1.5
=========================================  ============  ===============
Sustained workload (sign-off)              85.75 mW      66.69 mW
Idle: clocks running, resets released,     76.22 mW      27.45 mW
no request (``make idle-power-compare``)
Static drop on the worse rail              9.75 mV       7.29 mV
=========================================  ============  ===============

Of the idle figure, 25 mW is the flat allowance for the ten register files,
which sign-off charges whatever they do. A die with sixteen units that are
mostly idle draws about 0.78 W less with release 1.5.

The Liberty models are new, since the level is laid out anew. At 20 ps of
input slew and 4 fF of load (``make dmu_low_power-lib-compare``), the arcs
moved by these amounts at SS, with FF in brackets. Every port still meets its
budget in sign-off, but a top must time with the new models.

=====================================  =================================
Arcs                                   Change, SS (FF)
=====================================  =================================
``clk`` insertion delay                -8.2 to +3.5 ps (-0.4 to +1.8)
``req_*`` setup and hold               -54.8 to +27.0 ps (-30.0 to +17.8)
``req_ready`` clock to output          up to 115.4 ps faster (61.1)
``res_*`` clock to output              -81.3 to +46.6 ps (-36.5 to +24.3)
``rst_n`` setup                        up to 113.4 ps more (60.1)
``ring_*`` on ``ring_clk``             -38.2 to +34.3 ps (-18.8 to +15.1)
``scan_*``                             -48.5 to +60.0 ps (-24.4 to +27.3)
=====================================  =================================

The register files' clock pins are each behind a clock gate and a buffer
inside the macro's outline, so nothing changes for the top's clock tree. The
scan chains keep their lengths, and the gates open in shift on ``scan_en``.

Memory test derivative
----------------------

Release 1.6 is release 1.5 with a built-in test of its ten register files,
the level ``dmu_memory_test``. Its ports, pin places and order, outline and
supply pins are release 1.5's, and the LEF in ``views/dmu_memory_test`` equals
release 1.5's below its title line, so a top built for release 1.5 takes it in
the same slot. With no test requested the function at the ports is release
1.5's cycle for cycle. The only change that a top sees is the ring register,
which is 84 bits long instead of 72.

The test's fields sit above the 72 bits of release 1.5: bit 72 requests a
test, bit 73 reads the done flag, and bits 83:74 read one fail flag for each
register file, bit 74 + 2i for lane i's low one and 75 + 2i for its high one.
The interface document gives the fields and the test's timing (section "Memory
test level"). A chain of N macros of this level and M of release 1.5 or
earlier is 84N + 72M bits long, each macro's fields in its own bits of the
chain. For example, a chain of eight of each is 8 x 84 + 8 x 72 = 1,248 bits,
and a controller that shifts another length loads the request bits from other
macros' counters and can start tests at random.

Software runs the test with the four-phase handshake of the interface:

#. Write bit 72 as 1 in each macro to be tested, with the enables that it
   wants in bits 4:0, and raise ``ring_update``.
#. Capture and shift the chain until bit 73 of each of those macros reads 1.
#. Read the fail flags from bits 83:74 of the same capture.
#. Write bit 72 as 0 and update.
#. Capture and shift until bit 73 reads 0 before asking for another test.

From the start the macro takes no request, lets the requests it holds finish
and leave through the result port, and then runs March C- over all ten
register files, those of disabled lanes included. With nothing outstanding
``req_ready`` is low for 1,286 ``clk`` cycles, 1.43 µs at 900 MHz, and with one
request in flight 1,318 (``FIGURE memory_test_cycles``, against the goal of
2,048). A stalled result port lengthens the drain. The register files'
contents are lost, which no job notices, because each job writes its table
before it reads it. ``rst_n`` during a test abandons it, and ``ring_rst_n``
clears the request, so the done flag is not set.

The top's power budget can count on release 1.5's figures: in functional mode
the test's registers sit behind clock gates, and sign-off puts the level at
66.21 mW on the workload (release 1.5: 66.69 mW) and the idle check at
27.44 mW (27.45 mW). During a test each register file port acts on about half
of the cycles, a little below the workload's rate.

The Liberty models are new, since the level is laid out anew. At 20 ps of
input slew and 4 fF of load (``make dmu_memory_test-lib-compare``), the arcs
moved by these amounts at SS, with FF in brackets. Every port still meets its
budget in sign-off, but a top must time with the new models.

=====================================  =================================
Arcs                                   Change, SS (FF)
=====================================  =================================
``req_*`` setup and hold               -59.7 to +34.4 ps (-30.3 to +16.2)
``req_ready`` clock to output          up to 62.0 ps slower (37.0)
``res_*`` clock to output              -26.0 to +52.8 ps (-12.0 to +25.8)
``res_ready`` setup and hold           -21.4 to +18.9 ps (-6.0 to +13.2)
``rst_n`` setup                        100.9 ps less (59.2)
``ring_*`` on ``ring_clk``             -5.7 to +86.7 ps (-2.7 to +46.6)
``ring_clk`` minimum period            +117.8 ps (+67.6), far below 10 ns
``scan_*``                             -51.7 to +51.6 ps (-20.7 to +25.6)
=====================================  =================================

The ring chain inside the macro gains the test request register and the
test's snapshot, so the ring scan chain is longer, and each clock domain's
chains still hold one clock each.

Status
------

* The views of release 1.0 are built from the routed layout of run 9, rebuilt
  from a clean clone of commit 15cd12d, which passed the whole sign-off run
  and the release run (``runs/11_release.rst``, ``doc/release.rst``).
* Sign-off measured 85.7 mW on the workload at the typical corner and a static
  drop of 1.65% (11.5 mV) on the worse rail. The top's own drop adds to this,
  so the two levels must share the 2% between them.
* The macro is 239.76 µm by 59.94 µm, 5.67 µm taller than the four-lane macro
  that came first, so the strip between the load-store unit and the store
  queue must allow for that height.
* The views of the 1,000 MHz grade are built from the routed layout of run
  12, rebuilt from a clean clone of commit fd14a66, which passed the whole
  sign-off run and the release run (``runs/13_grade_1000.rst``). The trial top
  with its committed views routed every signal pin with no violation. Its
  power on the workload is 94.8 mW and its static drop 1.56% (10.9 mV) on the
  worse rail.
* The views of the compact derivative are built from the routed layout of run
  15 (``runs/14_compact.rst``). The trial top with its committed views routed
  every signal pin with no violation. Its power on the workload is
  85.75 mW and its static drop 1.39% (9.75 mV) on the
  worse rail.
* The SRAM model has a typical view only, and the figures that rest on it are
  estimates.
* Releases 1.0 to 1.5 have no memory test of the SRAMs. Release 1.6 tests
  them from the ring (`Memory test derivative`_).
* The views of the low-power derivative are built from the routed layout of
  run 22 (``runs/16_low_power.rst``). Its power on the workload is 66.69 mW, at
  idle 27.45 mW, and its static drop 1.04% (7.29 mV) on the worse rail.
