=============
Design review
=============

Rows F1 to F11 are faults of the first plan, each shown by a concrete case
before any design work. Rows A1 to A6 are later changes that touched the
architecture, reviewed the same way. Rows R1 to R4 come from a second reading
of the plan, rows L1 to L7 from a review of the change to five lanes, rows E1
to E5 from a review of ECO 1 in release 1.1, rows G1 to G3 from a review of the
1,000 MHz grade, rows C1 to C5 from a review of the compact derivative's
plan, rows D1 to D3 from a review of metal-only ECO 2, and rows P1 to P3 from
a review of the low-power derivative. Each row gives the severity, the fix that
the specification now carries
and the test or run that covers it. Tests named ``test=...`` are runs of the
top-level testbench. Where a row's fix was later replaced, the row says so.

All twelve testbench runs pass on the current RTL at five lanes. The whole
sign-off run passed on the routed layout of run 9, the current layout, from a
clean checkout, and so did the floorplan check (``make check-floorplan``), the
scan shift simulation (``make scan-shift``) and the early sign-off run
(``runs/10_five_lane_signoff.rst``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With ``res_ready`` low, lane 0's job B loads the lane result register at
       edge 46, but job C had passed the "register empty" check at its first
       read (edge 44). C's product overwrites B's at edge 62, the wrong tag
       leaves and the order queue waits for ever.
     - breaks function
     - A job enters resolution only when its lane's result register is empty
       (made stricter in A1). The accumulator and low product register hold on
       their clock gate until then.
     - ``test=backpressure_f1``, and the lane's assertion that a resolution
       never overwrites a waiting result. Passes.
   * - F2
     - A request accepted on lane 0's credit at edge e is dispatched at e+2 to
       lane 1, because a ring update cleared lane 0's enable at e+1. Lane 1's
       slots are full, a live slot is overwritten and an order entry never
       completes. Per-bit synchronizers can also show 0001 to 0010 as 0000 or
       0011.
     - breaks function
     - The credit logic picks the lane and the lane number travels with the
       request, so enables steer only later requests.
     - ``test=enables_f2``. Passes.
   * - F3
     - With one lane enabled, two back-to-back requests reach the lane 4 cycles
       apart. The second loads the 1x register at edge 6 while the first still
       builds 5x, 7x, 8x and 9x from it, and 2 x 5 returns 15.
     - breaks function
     - A lane takes a new job only when its builder is free, 9 cycles after its
       previous dispatch. This is part of the credit.
     - ``test=lanes_f3``, with one, two and three lanes enabled. Passes.
   * - F4
     - Lane 0 gets job A at edge 0 and job B at edge 19. A's last step loads
       the adder operands at edge 28, and B's fixed build order loads its 9x
       operands at 19 + 9 = 28. Spacings of 21, 22 and 25 cycles clash the same
       way.
     - breaks function
     - Resolution has priority, and the build takes its four adder passes on
       the first free operand cycles. The nine writes still end 9 cycles after
       dispatch.
     - ``test=spacing_f4``, with spacings of 19, 21, 22 and 25 cycles on one
       lane and on two, the lane's assertion that the operand registers never
       serve two jobs, and ``test=latency`` (31 edges). Passes.
   * - F5
     - The ``clk`` side raises the request with count 5,000, and ``rst_n`` is
       pulsed just before the ring side's copy edge. About 3.3 ns after release
       the holding register reloads with 0 inside the copy window, and a
       capture reads a count that never existed.
     - breaks function
     - After its reset the ``clk`` side waits 64 ``clk`` cycles and for its
       synchronized acknowledge to be low before it loads the holding register.
     - ``test=reset_f5``, pulsing ``rst_n`` at 16 phases of the handshake.
       Passes.
   * - F6
     - ASAP7's only flop with a reset, ``DFFASRHQNx1``, has no scan version, so
       asynchronously reset control flops would take about 144 of the 147 ring
       flops and over 150 core flops off the chains. Synchronous clears alone
       would leave ``req_ready`` high at the edge after ``rst_n`` falls.
     - blocks a requirement
     - Only the four synchronizer flops have an asynchronous reset. Control
       registers clear synchronously with the clock-gate enables forced on,
       each reset is held at least 8 cycles, and ``req_ready`` and
       ``res_valid`` are ANDed with the synchronizer output.
     - The scan shift simulation, which finds every flop but those four on a
       chain, passes. ``test=reset_f5``, ``test=ring_reset_f7`` and two
       ``test=random`` runs (each reset alone and both overlapping) pass. The
       four-state check (``make xcheck``) passes with the ring reset first and
       fails with the core reset first (see A5).
   * - F7
     - ``ring_rst_n`` set the enables to 1111 but cleared the ring register. An
       update in the first cycle after release copied 0000 into the enables,
       every lane stopped and ``req_ready`` stayed low.
     - breaks function
     - The ring register's enable field resets to ones. A capture just after
       the release may read zero counters, as the interface specification
       states.
     - ``test=ring_reset_f7``. Passes.
   * - F8
     - About 6,300 flops grow by 0.073 µm² each in the scan swap, 459 µm² in
       all, which took the 12,400 µm² core of the first plan from 53% to 56.7%.
       Its 4,700 µm² cell estimate also implied an average cell smaller than
       any two-input gate the flow allows.
     - blocks a requirement
     - Utilization is measured after the scan swap, before taps and repair,
       and the outline is computed from that measurement (A4).
     - ``make check-floorplan``, 53.1% at five lanes. Passes.
   * - F9
     - At 50 µm a lane and a 3 µm halo, the rows between lane 0's low macro and
       the west edge were 13.6 µm, under the 14 µm below which rows get no
       taps, and the macros' hold buffers would have landed there.
     - blocks sign-off
     - The rule (lane width - 16.72 µm) / 2 - halo >= 14 µm, and the
       hold-buffer room kept as rows. At five lanes the placed design showed
       taps in rows of 10.58 µm, so the rule was replaced by two: every row
       point within the kit's tap distance of a tap, and rows of at least 5 µm
       along every macro pin edge (L6, L7).
     - ``make check-floorplan`` (farthest point 24.89 µm from a tap, shortest
       row beside the pins 10.58 µm) and the tap rule of the early sign-off
       run. Both pass.
   * - F10
     - A clock gate whose test enable is held at 1 passes no edge in the timer,
       so the flow saw every gated flop as unclocked in shift and repaired no
       scan hold. Sign-off times them, and one chain step at FF had about 15 ps
       before skew.
     - blocks a requirement
     - The flow's constraints leave ``scan_en`` free, and only sign-off's
       ``shift`` mode holds it at 1.
     - Sign-off hold in ``shift`` at FF, +9.7 ps on run 9. Passes.
   * - F11
     - 207 pins on the middle 60 µm of the north edge reach 4 to 7 µm over the
       flush inner macros and their halos, so about 50 request bits cannot have
       their input registers under the edge.
     - costs margin
     - The request pins stay between the inner macros' halos (41.76 µm).
     - The pin-side items of ``make check-floorplan``, and the placed and
       routed timing runs, where the request inputs meet their budget. Pass.

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan let a job resolve when its lane's result register was being
       emptied in that cycle. The take comes from ``res_ready``, which arrives
       445 ps into the cycle, and would then reach the stall, the
       accumulator's clock-gate enable and the select of the adder's 253
       operand flops in the same cycle.
     - costs margin
     - A job resolves only when the result register is already empty. This
       costs one cycle, and only when a resolution was waiting.
     - ``test=backpressure_f1``, which holds ``res_ready`` low across several
       resolutions on every lane, and ``test=latency``. Pass.
   * - A2
     - The plan's 33-digit accumulator keeps positions 31 and 32, which are
       always zero because every table word is below 9 x 10^31 and the held
       value stays below 10^31. They are registers that serve no function.
     - costs area
     - The accumulator holds 31 digits and 31 carries. The result register
       stores 46 digits, and product digit 46 is tied to zero.
     - ``test=operands`` (every length pair with all nines, long carry runs)
       and ``test=random``. Pass.
   * - A3
     - The first RTL charged the credits every cycle as if a request were
       accepted. With one idle lane enabled, ``req_ready`` was high only every
       other cycle, and the lane pick collapsed onto one lane, so products in a
       light stream met a busy lane and took 35 edges instead of 31.
     - breaks a requirement
     - ``req_ready`` and the lane pick are computed for both outcomes of the
       coming edge, and ``req_valid`` selects between them. Round robin starts
       past the accepted lane, and without a request the pick stays while its
       lane is eligible.
     - ``test=spacing_f4`` and ``test=lanes_f3``, which found the fault, and
       the idle ``req_ready`` check at the end of every run. Pass.
   * - A4
     - At four lanes synthesis gave about half the planned 48,000 cells, and
       the first outline of 244.08 µm by 61.02 µm held the netlist at 41.8%
       against 53%. Five lanes would need ten SRAMs and about 268 µm of width,
       67 µm of height at 4:1, more than the strip's 61 µm.
     - blocks a requirement
     - ``LANES`` stayed 4, and the outline was recomputed from the measured
       area as 201 rows of 4,020 sites (217.08 µm by 54.27 µm). Replaced: the
       61 µm strip was a first estimate and not a requirement, so ``LANES`` is
       now 5, the count nearest the size estimate, on 222 rows of 4,440 sites
       (239.76 µm by 59.94 µm, rows L1 to L7).
     - ``make check-floorplan`` (53.1%, ten macros, pin sides) and the tap
       rule of the early sign-off run. Pass.
   * - A5
     - The lane enables live in the ring domain. With ``ring_rst_n`` not yet
       asserted, ``req_ready`` is unknown after ``rst_n``. In the four-state
       netlist simulation with the core reset first, the lane pick stays
       unknown even after the ring reset, and so do ``req_ready`` and the
       result outputs.
     - breaks function
     - At power-up both resets are asserted, and ``rst_n`` is held for at
       least 8 ``clk`` cycles after the first ``ring_clk`` edge under
       ``ring_rst_n``.
     - The four-state check with the ring reset first, on the RTL and the
       netlist, passes, and every testbench run starts this way. ``make
       xcheck`` still runs the core-first order, which this rule excludes, and
       fails there. ``make reset-order`` runs that order in two states from
       40 start states and passes, so the failure is four-state pessimism,
       and the rule is kept for four-state simulation.
   * - A6
     - ``res_zero`` and ``res_exception`` were loaded only with a result, so
       the four-state check found them unknown after reset until the first
       result.
     - blocks a requirement
     - ``rst_n`` clears both through the output register's clock gate, and
       they stay low until the first result loads the output register.
     - The four-state check with the ring reset first, on the RTL and the
       netlist. Passes.

Second plan review
------------------

Rows R1 to R4 are cases found in a second reading of the plan. Each holds for
the plan as written, which left the behaviour open, and none holds for the RTL,
which already resolved it the safe way, so the RTL logic is unchanged. The
specification now states each rule. Every row has a directed test, which passes
on the RTL, and a copy of the RTL with the plan's fault planted, on which that
test fails (``make bench-fails``, faults listed in
``tests/bench/review_faults.json``). The four tests run one after another as
``test=review_r`` in the sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot is free once its job's last read is issued, but the plan keeps
       the job's sign and tag in the slot until the result register loads.
       With ``res_ready`` low and one lane, the job waiting to resolve has its
       slot refilled by a later request, and leaves with that request's sign
       and tag.
     - breaks function
     - The sign and tag move into the lane's job register with the last read.
       The next job's reads start only at this job's resolution, so the
       register cannot be reloaded before the result register takes them.
     - ``test=stall_slot_r1``, on lane 0 alone and on lane 4 alone. Seven
       requests are accepted while ``res_ready`` is low, the seventh into the
       stalled job's slot, and every sign and tag is right for stalls of 100,
       200 and 450 cycles. Passes.
       With the fault, the sign of the stalled job is wrong and the
       collector's tag assertion fires.
   * - R2
     - The 15th step waits for an empty result register, but the plan holds
       only the accumulator and the low product register. The read register
       would take a zero word at the next edge, and 10^14 x 1 would return 0.
     - breaks function
     - The read register loads only on the edge after a multiplier digit is
       issued, and no digit is issued between a job's last read and its
       resolution, so it holds the 15th word through the stall.
     - ``test=stall_word_r2``. Multipliers 10^14 and 9 x 10^14 and
       ones with a single lower digit, released from 2 cycles before the
       stall to 250 cycles into it, with the latency checked to the edge.
       Passes. With the fault, 10^14 x 1 returns 0.
   * - R3
     - The plan registers ``req_ready`` and the lane pick from state that does
       not include the request accepted at the same edge. With one idle lane,
       two back-to-back requests would both be accepted and dispatched one
       cycle apart, and the second would replace the first's multiplicand.
     - breaks function
     - Ready and pick are computed for both outcomes of the coming edge
       (A3), and in the accepted outcome the accepting lane is not eligible.
     - ``test=back_to_back_r3``, and the front end's assertion on the
       dispatch spacing. With lane 0, 1, 3 or 4 alone the second
       request is taken 9 edges after the first, 3 edges after an exception,
       with lanes 0 and 2 or 0 and 4 at +1, +9 and +10, and with all five
       lanes at +1 to +4 and then +9. Passes. With the fault, two
       requests are taken in 9 cycles.
   * - R4
     - The plan forces every clock-gate enable on during reset. The holding
       register, which has no reset, would load the counts and then zero
       while the ring side copies it, and the snapshot could take a mix of
       both.
     - breaks function
     - The holding register's clock gate is not forced by ``rst_n``. It opens
       only with the request and synchronized acknowledge low and the
       64-cycle wait complete, and the wait restarts in reset.
     - ``test=hold_reset_r4``, and the ring module's assertion, active in
       every run, that the holding register does not change while the ring
       side's synchronized request is high. The test sweeps ``rst_n`` from the reload
       edge to 57 cycles after it in 3-cycle steps. A scratch copy of the test
       that printed the handshake state at each reset saw the request before
       the ring side took it, the ring side's synchronizer high, the return
       phase and the idle gap. Passes. With the fault, the assertion fires and
       captures read 0/0 for 31/31.


Five-lane review
----------------

Rows L1 to L7 are the faults that a fresh review found in the plan for five
lanes and its new floorplan, each with the case that shows it. The same review
recomputed and found sound: the pin counts and pitches (207 request pins at
0.198 µm, 202 result pins at 0.297 µm, 28 west pins at 2.14 µm), the outline
(5 x 815 + 365 sites, 222 rows, 53.1%), the order queue (at most 30 jobs in the
lanes and 2 in the front end, against 32 entries), the collector's longest path
from lane 4 (about 172 µm, some 590 ps to spare), the five-lane pick of the
credit logic (over 600 ps to spare), the accumulate loop at the narrower lane,
throughput (16 / 5 = 3.2 cycles) and latency (31 edges).

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan puts "two more M9 straps of each rail" over every macro beside
       core straps of 1.6 µm every 10.8 µm. If the core straps ran over the
       macros, at most three 0.96 µm straps would fit between them over an
       8.36 µm macro. If they stop at the pairs, a 10.58 µm outer row segment
       holds a strap of each net for only 35% of the possible offsets (with
       power at 5.4 + 10.8k µm and ground at 10.8k µm, lane 0's 104 outer rows
       get no ground strap).
     - blocks sign-off
     - The specification states that the core straps stop under the macros'
       south halo and that each macro carries its own four 0.96 µm straps at a
       2 µm pitch. At the 2.7 µm offset both outer segments hold a strap of
       each net (ground at 2.70 µm and power at 8.10 µm beside lane 0, ground
       at 229.50 µm and power at 234.90 µm beside lane 4), and the floorplan
       check fails any row segment beside the macros without a strap of each
       net.
     - ``make check-floorplan``, and sign-off's grid and ir on run 9 (1.65%).
       Passes.
   * - L2
     - The IR estimate took 1.8 µA/µm of followpin current, but a power
       followpin carries both rows beside it, and the macros and halos remove
       12,269 µm of rows. Corrected, the accumulator rows carry 13.9 µA/µm and
       the estimate reaches 17.9 mV (2.8%) against 12.6 mV.
     - blocks a requirement
     - The estimate is only a guide to the strap pitch. The drop was measured
       by sign-off on the first five-lane layouts before the RTL freeze, with
       the pitch unchanged.
     - Sign-off's ir on run 9: 1.65% (11.5 mV) at 85.7 mW. Passes.
   * - L3
     - The interface specification still said ``LANES`` = 4 and gave the
       enable field's reset value as 8'h0F. A testbench written from it
       expects 0x0F after ``ring_rst_n``, and the design returns 0x1F.
     - breaks function
     - The interface specification gives ``LANES`` = 5, 8'h1F, one result
       every 3.2 cycles and the block interval figure.
     - ``test=ring_reset_f7`` and ``test=enables_f2``, which read the enables
       back after each reset. Passes.
   * - L4
     - The Test section still gave four-lane figures (6,532 flops, chains of
       798 or 799, 88 clock gates), which the scan targets are checked
       against.
     - blocks a requirement
     - The section gives 7,900 flops, eight chains of 969 and one of 144, and
       100 clock gates.
     - ``make check-floorplan`` (chains balanced, every scan flop on a chain)
       and ``make scan-shift``. Pass.
   * - L5
     - The grid kept four lanes' M8 rows, ground on row 12 and power 19 rows
       above. With the macros' bottom edges at 31.92 µm a strap then passes
       0.12 µm from a supply via of the other net, and the first fix, the best
       ground row with power 19 rows above, leaves 0.576 µm where picking each
       net's row apart leaves 0.696 µm.
     - costs margin
     - The grid script picks each net's row from the macros' supply pins:
       ground on row 4 and power on row 7, 0.696 µm and 0.702 µm from the
       nearest via of the other net.
     - The grid stage's log line, and sign-off's routing and drc on run 9.
       Pass.
   * - L6
     - The plan said that no point of a row lies more than 12.5 µm from a tap.
       At a tap distance of 25 µm the taps stand in a checkerboard, 50 µm apart
       in each row, so a point can be 25 µm from its row's nearest tap.
     - costs margin
     - The specification gives 25 µm against sign-off's 30 µm.
     - ``make check-floorplan`` measures 24.89 µm, and sign-off's tap rule
       passes. Passes.
   * - L7
     - The bound from the hold-buffer rows, ``(L - 16.72) / 2 - 3 >= 5`` µm,
       gives ``L >= 32.72`` µm, not 26.7 µm.
     - costs margin
     - Corrected. The 44.01 µm lane meets either figure.
     - ``make check-floorplan`` (rows of at least 5 µm beside every macro
       pin edge, shortest 10.58 µm). Passes.

ECO 1 review
------------

Rows E1 to E5 come from a review of the specification text for ECO 1 (the
lane of the last product in ring bits 7:5), made before the RTL patch by a
reviewer who had only the requirements and that text. The review also worked
through the cases in the second table and found them sound. Tests named
``test=...`` are runs of the patched testbench. ``test=lane_field`` runs after
``test=latency`` in the bench run ``+test=latency,lane_field +seed=2``, since
the design check allows twelve runs and the release already had twelve.

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Lane 2 alone, three products, then an ``rst_n`` pulse. A capture at
       the first ``ring_clk`` edge after the release still reads the snapshot
       from before the reset, so 8'h44 with a job count of 3. The text said
       the field reads 7 until the first product after the release, which
       would pair lane 7 with a count of 3.
     - breaks the function's definition
     - The interface document now says that a capture sees the lane register
       only through the snapshot, returns a lane and counts held together at
       one edge, and may return the pre-reset lane with the pre-reset counts.
       "Since the last ``rst_n``" counts from the edge at which the values
       were held.
     - ``test=reset_f5`` and ``hold_reset_r4`` check the kept lane with the
       kept counts. ``test=lane_field`` captures at the first ``ring_clk``
       edge after two ``rst_n`` pulses in mid-traffic and checks the window
       rule, then reads 0, 0 and lane 7 exactly. Pass.
   * - E2
     - The specification still gave the release's 7,900 flops, chains of 969
       and a ring chain of 144, and did not say which chains take the 15 new
       flops. A scan test of the ring chain after the ECO needs 147 shifts.
     - blocks a requirement
     - The Test section gives 7,915 flops and the insertion rule: each new
       flop goes ahead of the nearest scan flop on its clock whose chain is
       below its balanced share. The run record gives every chain's length.
     - ``make eco1-own-checks``: the scan shift simulation through all nine
       chains (970 or 971 flops, ring chain 147) and the floorplan check's
       balance rule on the ECO's layout. Pass.
   * - E3
     - The examples said "a capture made 16 ``ring_clk`` periods later",
       which can fall inside the 24-period window after ``rst_n``, and "the
       next capture" after an exception, which may still read the counts
       from before it.
     - wrong example
     - The examples now time each capture from the edge that counts the last
       result and from the release of ``rst_n``, and say what an earlier
       capture may read.
     - ``test=lane_field`` makes its exact reads only once the snapshot must
       have caught up, and otherwise accepts any triple of the window. Pass.
   * - E4
     - With the job counter wrapped, "the last product among the results that
       the captured job count has counted" can be read as the last J results,
       which gives 7 for J = 0.
     - ambiguous
     - The text says that the lane register does not depend on the counter
       values and keeps its lane through a wrap.
     - No test: a wrap takes 2^32 results. The ECO compare lists the lane
       register's input cone, which reads only the delivered lane, the
       exception flag and the reset (``build/eco1/compare/compare.txt``).
       Open as a test gap.
   * - E5
     - ``ring_rst_n`` held for 100 ring periods in mid-traffic and ``rst_n``
       asserted just after its release: a capture then falls under two rows
       of the window table, which disagree on the triple copied after the
       ring reset.
     - ambiguous
     - Where several rows apply, the captured values may come from the window
       of any of them.
     - ``test=lane_field`` overlaps the resets both ways in mid-traffic:
       ``ring_rst_n`` held 100 ring periods with ``rst_n`` asserted just
       after its release and a capture 6 ring edges later, and ``rst_n``
       first with ``ring_rst_n`` inside it and a capture at the first ring
       edge that acts. Each capture must come from the window of either row,
       with a lane held beside its counts. A snapshot lane bit that resets
       only with the copy's gate open passes every other run and fails this
       one, in the ``rst_n``-first order, at 1.111 ns and at 1.0 ns. It is a
       sign-off fault of release 1.1 and of the 1,000 MHz grade
       (``tests/faults/eco1_snapshot_lane_reset.patch``). Each order is run
       at one timing only. Pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case worked through and found sound
     - Covered by
   * - A capture at the ring edge of a snapshot copy
     - ``test=lane_field``: two lanes take a light stream in turn, so the
       lane changes with every product, and 16 captures per lane pair at
       changing gaps fall at every phase of the copy. Each must read a lane
       that matches its job count. Pass.
   * - ``rst_n`` alone in mid-traffic, and a capture in the first ring cycle
       after it
     - ``test=lane_field`` (twice, with results in flight) and
       ``test=reset_f5``. Pass.
   * - ``ring_rst_n`` alone in mid-traffic, and a capture at the first edge
       that acts after it
     - ``test=lane_field``: the capture follows the window, an exact read
       shows the lane register kept, and a second reset's 8'hFF is shifted
       out whole. ``test=ring_reset_f7`` reads the field too. Pass.
   * - Exception results between products, and a product and an exception on
       consecutive edges
     - ``test=lane_field``: on every lane, exceptions alone first must leave
       the previous lane, then products with exceptions between them, then
       five held results released on consecutive edges. Pass.
   * - All lanes disabled
     - ``test=lane_field``: nothing is accepted and the field and counts hold
       until a lane is enabled again. Pass.
   * - A lane enable change while results are in flight
     - ``test=lane_field``: to no lane and to another lane. The old lane's
       results still count and the field follows them. Pass.
   * - An update with a nonzero value in bits 7:5
     - ``test=lane_field``: the enables follow bits 4:0, the ring keeps the
       value written, and the next capture reads the true field. Pass.

1,000 MHz grade review
----------------------

Rows G1 to G3 come from a review of the grade's plan (release 1.1's function
at a 1.000 ns core clock in the same outline and pins) against the budgets and
at mode changes. The review also worked through the cases in the second table
and found them sound. Figures are from the grade's sign-off run on run 12
(``runs/13_grade_1000.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1 drops 11.5 mV. Scaled by 1000/900, as the register files'
       power is, that is about 12.8 mV, over the 12.6 mV of 2% of the
       slow-corner 0.63 V.
     - breaks a limit
     - The limit is 1.8% of the 0.7 V at which sign-off computes the drop,
       which is the specification's 12.6 mV. The grade aims at release 1.1's
       11.5 mV, so that the top's share in the integration notes stays.
     - Sign-off ``ir`` on the grade: 1.83% (12.8 mV) on run 11 with release
       1.1's grid, which failed, and 1.56% (10.9 mV) on run 12. Pass.
   * - G2
     - The drop follows each register file's current through its M4 to M9
       via stacks (four and five lanes both measured 11.5 mV), and a finer M9
       pitch would move every supply pin of the LEF.
     - blocks a requirement
     - Two cuts at every level of the macros' stacks, with no change to the
       M8 and M9 geometry. The M5 to M6 level had one cut, because the kit's
       ``M6_M5`` rule fits only minimum-width metal. The grade leaves that
       rule out of the macros' stacks, so the level takes the kit's two-cut
       ``VIA56``.
     - Sign-off ``ir`` as above, and ``frozen`` on the grade (ports, pins,
       pin order and outline of release 1.1, 4 of 4). The grade's LEF equals
       release 1.1's below its title line, supply pins included. 740 stacks
       have two cuts at each of V4 to V8. Pass.
   * - G3
     - With release 1.1's testbench at ``+period_ns=1.0``, the run
       ``+test=latency,lane_field +seed=2`` fails with "testbench has no
       result in flight at the reset". The ring-first overlap step stops the
       requests 5 ring periods before the release, 68 cycles of drain at
       1.0 ns against 62 at 1.111 ns, and the last lane's backlog is gone.
       That run is the only latency run and the only one that catches row
       E5's fault.
     - blocks a requirement
     - In ``eco/tb.patch`` the step stops the requests 45 ``clk`` cycles
       before the ring release that it predicts, and fails if the release
       comes at another time. The in-flight checks of the single-reset steps
       now sit at the resets themselves, and the alternating captures check
       that the product stream still runs. No check was removed or loosened.
     - Every bench run at 1.0 ns in the grade's sign-off (bench 16 of 16,
       gate-level runs, coverage and mutants), every run at 1.111 ns in
       release 1.1's, and row E5's fault caught at both periods (``faults``
       in both configurations). Pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case worked through and found sound
     - Covered by
   * - Timing at 1.000 ns, every path from about +71 ps
     - Sign-off ``slack`` on the grade: +90.5 ps setup at SS, +287.1 ps at
       FF. Pass.
   * - Accumulate loop, about +413 ps
     - ``make dmu_1000-run-loop-report``: +379.4 ps setup at SS in lane 4,
       +20.2 ps hold at FF in lane 2. Pass.
   * - Request inputs with 522 ps and result outputs with 467 ps of path
     - Sign-off ``slack`` and ``clocks`` on the grade, with release 1.1's
       absolute budgets; port skew at SS 18.1 ps on ``clk``. Pass.
   * - The 64-cycle handshake wait, 6.4 ring periods at 10:1
     - The grade's section of the specification gives every rule that counts
       ``clk`` cycles against ring periods at 10:1, and the bench's ring and
       reset tests run at 1.0 ns. Pass.
   * - Scan shift
     - ``make dmu_1000-run-scan-shift SCAN_STAGE=6_final``: four chains of
       970, four of 971, ring chain 147; ``shift`` mode +853.4 ps setup. Pass.
   * - Hold
     - Sign-off: +10.0 ps at FF, +31.3 ps at SS. Pass.
   * - The register file's read time at 1 GHz
     - The table read to accumulator paths in the loop report, +379.4 ps at
       SS. The register file has a typical-only view, so this is an estimate.

Compact derivative review
-------------------------

Rows C1 to C5 come from a review of the compact derivative's plan (release
1.1's function at 900 MHz in a slot of at most 12,130 µm², with spare cells for
metal-only changes), made with the requirements, the plan, the locked limits
and the released project alone. The review also worked through the cases in the second table and found
them sound. Figures are from the derivative's layout runs 13 to 15
(``runs/14_compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan makes every spare cell ``dont_touch``. The scan stitch cannot
       connect the scan input of a ``dont_touch`` flop and stops.
       Spare flops added after the stitch stop the tree builder and the scan
       reorder in the same way.
     - blocks sign-off
     - Only the spare gates and clock gates, their tie cells and their tie
       nets are ``dont_touch``. The spare flops are free, so the stitch, the
       tree builder and the reorder connect them like any other scan flop.
     - The derivative's layout runs through the clock tree and the scan
       reorder (runs 14 and 15), and ``make dmu_compact-run-scan-shift
       SCAN_STAGE=6_final`` shifts through its chains of 982 and 983 flops and
       its ring chain of 151. Pass.
   * - C2
     - At a 35 µm lane, lane 0's pair sits at about 9.1 µm to 25.8 µm, and the
       row segment west of it is about 6.1 µm wide. Release 1.1's M9 straps
       run every 10.8 µm for each rail, ground at an offset of 2.7 µm and
       power 5.4 µm further on, so that segment lies under a ground strap
       only and the power rails of its rows have no feed. The segment east of
       lane 4's pair has the same fault.
     - blocks sign-off
     - The derivative's M9 straps alternate between the rails, 4.1 µm to
       5.4 µm apart, and are placed from the row segments beside the macros,
       so that every segment holds two neighbouring straps, one of each rail.
       The floorplan check requires every row segment beside the macros to lie
       under a strap of each rail. Run 13 put the two straps of a segment
       2.7 µm apart, and the grid generator dropped the second strap of each
       such pair. ``VDD`` straps then stood up to 102.5 µm apart, and the
       floorplan check failed. The generator keeps pairs 3.8 µm or more apart
       and dropped them at 3.5 µm and 3.6 µm, hence the minimum of 4.1 µm.
     - The grid stage's power-grid check and ``make
       dmu_compact-run-check-floorplan`` (every segment fed, each rail's
       straps at most 10.8 µm apart) pass. Sign-off ``grid`` and ``ir`` on
       run 15: 9.75 mV on ``VDD``. Pass.
   * - C3
     - The release puts the 31 digits of each accumulator bit in one row of
       the lane, and already ran about 2.5 µm a row past its 44 µm lane. A
       35 µm row holds about 24 ``SDFHx1`` of 1.35 µm, so 31 do not fit, and
       the low product's 15 digits do not fit under half a lane either.
     - costs margin
     - Two rows for each digit bit. The digits run west to east across the
       whole lane at a 1.065 µm pitch, the even ones in the upper row and the
       odd ones in the lower, so each flop has its neighbours within one row
       and 2.2 µm. The carries take two rows the same way, and the low
       product register four rows, one a bit, with its 15 digits across the
       whole lane at 2.2 µm.
     - The floorplan check's lane rule (every read register and accumulator
       flop inside its own lane) passes on every lane. The loop report on run
       15 (``make dmu_compact-run-loop-report``): +525.5 ps setup at SS
       and +22.3 ps hold at FF in the worst lane. Pass.
   * - C4
     - In the plan the spare flops stay off the chains. A metal-only fix that
       uses one then also edits a chain: the scan enable is moved, the chain
       is cut and linked again, and the new hop needs hold buffers. The plan
       has no spare flop on ``ring_clk``, and the floorplan check allows
       exactly four flops off the chains, the synchronizers.
     - blocks a requirement
     - The spare flops are stitched into the balanced chains by location as
       the layout is built, with ``SE`` on ``scan_en`` and only ``D`` tied.
       Four spare flops on ``ring_clk`` sit by the ring logic, on the ring
       chain.
     - ``make dmu_compact-run-scan-shift SCAN_STAGE=6_final`` through every
       chain, the floorplan check's chain rules (every scan flop on a chain,
       the ``clk`` chains balanced at 982 to 983 flops) and the chain figures
       in the specification. Pass.
   * - C5
     - The 7.5-track LVT library has no 2:1 multiplexer, so a spare list
       written from the plan stops at the missing cell. With no spare clock
       gate, a register with its own enable needs an ``AO22`` and an inverter
       for each bit as a hold multiplexer.
     - costs margin
     - ``AO22x1`` stands in for the multiplexer, and every group holds one
       ``ICGx1`` with its inputs tied.
     - The spare list in the specification, and the floorplan check's group
       rule on the placed design (every group holds its gates, clock gate and
       flops, with their inputs on the group's tie net). Pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case worked through and found sound
     - Covered by
   * - Outline of 3,747 sites (202.338 µm, 12,128 µm²) at 63.0%
     - The floorplan check measures 62.95% there, so 3,743 sites were taken
       (63.02%, 202.122 µm, 12,115.2 µm²), as the specification derives.
       Its swap stage prints 222 rows of 3,743 sites. Pass.
   * - Request span at a 35 µm lane, 39.6 µm against the 39.3 µm needed
     - 39.38 µm at 3,743 sites. The floorplan check's pin sides, the request
       pins placed from 63.95 µm to 100.72 µm, and the trial top's 437 routed
       pins. Pass.
   * - Hold-buffer rows of 6.1 µm by 28 µm beside the outer macros
     - The floorplan check (rows of at least 5 µm beside every macro pin edge,
       shortest 6.10 µm). Pass.
   * - Taps in the 6.1 µm segments
     - The floorplan check (a tap at each end of every segment, farthest row
       point 24.89 µm from a tap). Pass.
   * - Lane density of 68% with the plan's 85% of the cells in the lanes,
       against 49% in release 1.1
     - ``make lane-cells``: 82% of the cells in the lanes, 65.6% on average at
       35 µm. Placed 52.7% to 75.1% by column on run 15, routed with no
       violations. Pass.
   * - Drop, about 3.2 mV to 4.0 mV in the cells' part and about 8 mV in the
       SRAMs' part with two cuts
     - Sign-off ``ir`` on run 15: 1.39% (9.75 mV) on
       ``VDD``, 9.04 mV on ``VSS``. Pass.
   * - Timing at 1.111 ns
     - Sign-off ``slack`` on run 15: +126.1 ps setup at SS,
       +10.3 ps hold at FF. Pass.
   * - About 330 spare cells and 60 µm²
     - The floorplan check: 25 groups, 437 cells, every group complete. The
       spares take 72.2 µm². Pass.
   * - A ``frozen`` table that keeps only ``ports``
     - Sign-off ``frozen`` on run 15, against release 1.1's final layout: no
       change to the ports. Pass.

Metal-only ECO 2 review
-----------------------

Rows D1 to D3 come from a review of the plan for ECO 2 (products only in the
job counter, and no update that disables every lane, made in metal alone with
the derivative's spares), made with the requirements, the plan, the locked
limits, the released project and release 1.3's routed netlist. The review also
worked through the cases in the second table and found them sound. Figures are
from the ECO's runs 16 and 17 (``runs/15_eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ECO 1's make include applies ``eco/rtl.patch``, ``eco/tb.patch`` and
       every other ``eco/*.patch`` to its own copy, the grade's and the
       derivative's. An ECO 2 patch placed in ``eco/`` would apply cleanly to
       all three, change their final layouts and views, and put ECO 2 into
       the derivative's cells before the metal-only change starts.
     - blocks sign-off
     - ECO 2's patches and its planted faults live in ``eco/eco2``, which the
       ``eco/*.patch`` list does not reach. ``make dmu_compact_eco2-src``
       applies ECO 1's list and then ECO 2's own to a copy of its own.
     - ``make signoff`` on a clean clone of c22b10c: the final DEFs of
       releases 1.0 to 1.3 kept their hashes, and sign-off ``equiv`` and
       ``rtl`` proved ECO 2's final netlist equal to its patched RTL. Pass.
   * - D2
     - The floorplan check requires every spare gate input to be on its
       group's tie net. ECO 2 moves 13 inputs off the tie nets, so the own
       checks fail on its layout. Leaving the used spares out of every count
       instead would make lane 0's eastern group show no ``NAND2`` and fail
       the contents rule.
     - blocks sign-off
     - One committed list of the spares used (``flow/eco2/spares_used.tcl``),
       read by the edit stage and by the check. Listed cells are exempt from
       the tie rule and left out of each column's spare counts and reach,
       while the contents rule still counts every group's masters. The edit
       stage lifts ``dont_touch`` only on the listed cells and their tie nets.
     - The floorplan check on ECO 2's final layout passes with the list and
       fails without it (13 inputs). ``make
       dmu_compact_eco2-run-check-floorplan-spares-fails`` leaves one used
       spare off the list and the check fails on its input. The same case is
       the sign-off fault ``eco2_unlisted_spare``, caught in every sign-off
       run of ECO 2. Pass.
   * - D3
     - ``delivered_seen`` sits at about (45.3 µm, 2.4 µm) and the nearest
       spare group at (42.0 µm, 15.7 µm), so the enable's legs run up to the
       group and back down to the gate's NAND2 at (46.4 µm, 2.7 µm): two gates
       and about 33 µm of wire each way, not one gate and 20 µm.
     - costs margin
     - The plan states two gates and about 35 µm of added wire, and the run
       record gives the clock-gate enable's slack at SS and FF before and
       after.
     - ``make dmu_compact_eco2-endpoints``: the routed change added 34 µm of
       wire. Setup from the counter flops to the enable went from +838.6 ps to
       +758.4 ps at SS, and the enable's worst setup, from the reset, from
       +617.8 ps to +615.9 ps. Hold at FF went from +68.0 ps to +100.1 ps.
       Pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case worked through and found sound
     - Covered by
   * - The NAND2 that drives the job counter's gate enable from
       ``delivered_seen``'s ``QN`` and the synchronized reset, and the AO21
       that is the five enable flops' shared select
     - The edit stage finds both by query and stops unless the enable's
       driver is a ``NAND2`` with an input on ``delivered_seen``'s ``QN`` and
       the select reaches the ``D`` input of all five enable flops. Sign-off
       ``equiv`` and ``rtl``. Pass.
   * - Both changes' logic on ``QN`` outputs, ECO 1's lane register under the
       new gate, bits 7:5 left out of the OR, capture over update
     - Sign-off ``equiv`` and ``rtl`` against the patched RTL, and the bench
       runs ``product_count``, ``update_bits`` and ``update_race``. Pass.
   * - An update at the first acting edge after ``ring_rst_n``, ``rst_n``
       alone, counter wrap
     - The bench runs ``zero_update_reset`` and ``count_window``, and the
       release's wrap and reset runs under both patches. Pass.
   * - Scan shift
     - No spare flop is used, so the chains are the derivative's. ``make
       dmu_compact_eco2-run-scan-shift`` through every chain. Pass.
   * - Hold at FF, since every changed path only gets longer
     - Sign-off ``slack`` and the endpoint report at FF. Pass.
   * - Lane 0's spare supply, the ``[frozen]`` items and the supply-only vias
       V7 and V8
     - Sign-off ``grid``, ``ir`` and ``frozen`` (no change to V4 to M9).
       Pass.


Low-power derivative review
---------------------------

Rows P1 to P3 come from a review of the plan for the low-power derivative
(the register files' clocks gated by their port enables, in release 1.4's
slot), made with the requirements, the plan, the locked limits, the released
project and the register file's Liberty. The review also worked through the
cases in the second table and found them sound. Figures are from run 22
(``runs/16_low_power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The release's clock-tree stage takes every register-file clock pin off
       its net before the tree is built and looks for register leaves on that
       net afterwards. With the pins on the gates' outputs, the gates are left
       driving nothing and the stage stops on an empty list. Pointed at
       ``clk`` instead, it hangs both pins of every macro on one free buffer,
       power stays at about 85.75 mW and the routed clocks no longer match the
       RTL.
     - blocks sign-off
     - The level runs a clock-tree stage of its own,
       ``flow/low_power/clock_tree.tcl``. Each pin stays on its gate, and the
       gate's clock input hangs on the tree where the pin lands closest to the
       register mean. ``flow/clock_tree.tcl`` is unchanged.
     - Sign-off ``equiv`` and ``rtl`` prove the final netlist equal to the
       level's patched RTL, with 1,440 macro inputs, the 20 clock pins among
       them, compared. Sign-off power 66.69 mW on the workload. ``make signoff``
       on a clean clone of 94400a2: the final DEFs of releases 1.0 to 1.4 kept
       their hashes. Pass.
   * - P2
     - ``dmu_clock_gate`` instantiates the fixed ``ICGx1``. Driving the 25 fF
       pin it takes about 149 ps with a 302 ps edge at SS, against the 320 ps
       slew limit, and puts the pin 124 ps to 174 ps after the register mean,
       where the own clock check allows 55.6 ps. The macros' inputs would then
       need about 3,900 hold buffers.
     - blocks sign-off
     - Each gate drives its pin through a ``BUFx12`` beside the pin and sits
       next to it. The taps are searched over the tree for the fast corner's
       register mean, where the macros' input hold binds.
     - The own clock check on run 22: the 20 pins within -20.3 ps to +4.8 ps
       of the mean at SS and -7.3 ps to +8.5 ps at FF. Sign-off ``electrical``
       and ``slack``. ``make dmu_low_power-hold-buffers``: 255 hold buffers at
       the macro inputs against release 1.4's 130, 2,000 in all against 1,653
       (the specification's section on the level says why). Pass, with more hold
       buffers than release 1.4.
   * - P3
     - A sixth level's steps (placement, equivalence, early sign-off, the
       floorplan check and a bench, coverage and mutants step) would take CI
       from 17.5 to 20 minutes to about 22 to 25.
     - costs margin
     - The level's bench, coverage and mutants replace ECO 2's, whose sources
       and bench it holds, and its placement, equivalence and floorplan steps
       replace the derivative's. The derivative keeps its early sign-off, on
       its synthesized netlist.
     - ``.ci/run`` with an empty HOME on a clean clone of 12bf1bb: 18 of 18
       steps in 19 min 26 s. The level's bench, coverage and mutants took
       161 s, its placement 82 s, equivalence 9 s and floorplan check 34 s,
       and the derivative's early run on its netlist 41 s. Pass, 34 s inside
       the aim, so the steps still run one after another.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case worked through and found sound
     - Covered by
   * - The power estimate: 1.345 pJ an edge, 2.42 mW a pin, 34 mW for the
       gated pins and about 71.5 mW for the block
     - Sign-off power 66.69 mW, and the ten register files' own 30.81 mW in
       ``power/instances.tsv``. Pass.
   * - Same-cycle gating against the read port that holds while ``ren_in`` is
       low, and the read register on its own gate
     - The unchanged bench, gate-level runs of the final netlist and sign-off
       ``equiv``. The planted faults ``read_gate_late`` and
       ``write_gate_on_read`` are caught by the bench. Pass.
   * - A zero digit, an all-zero multiplier, back-to-back jobs, slot reuse,
       each reset alone, a lane disabled by the ring
     - The release 1.4 bench runs on the level's copy, 16 of 16. Pass.
   * - Scan shift and capture through the gates, with the test enable on
       ``scan_en``
     - ``make dmu_low_power-run-scan-shift`` through every chain, and
       sign-off ``slack`` in shift mode. Pass.
   * - Four-state after reset
     - ``make dmu_low_power-run-xcheck`` and ``reset-order`` in the level's
       own checks. Pass.
   * - The idle estimate, about 28 mW
     - ``make idle-power-compare``: 27.45 mW against release 1.4's 76.22 mW.
       Pass.
   * - The drop, the added area and the lock file
     - Sign-off ``ir`` (7.29 mV), ``size`` and ``lock``. Pass.

Memory test derivative review
-----------------------------

Rows M1 to M5 come from a review of the plan for the memory test derivative
(a built-in test of the ten register files, started and read over the
configuration ring, in release 1.5's slot), made with the requirements and the
whole plan, working cases through it. Each row was fixed in the plan before
the RTL was written. Figures are from run 24 and its sign-off run
(``runs/17_memory_test.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 11 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``req_ready`` is a register, so a request can be accepted at the edge
       where the test starts. It reaches its lane and the order queue only two
       edges later, so the lanes, the queue and the output register all look
       empty one edge after the start. The test then takes the table ports,
       the job's nine writes collide with the march, and a wrong product
       leaves under a correct tag.
     - breaks function
     - The drain waits until every order-queue credit is back, the request
       register is empty and the output register is empty. A credit is taken
       at acceptance and returned after the result leaves.
     - The ``memory_review`` case in run ``lanes_f3,memory_review``: a test
       started at the edge that accepts a request, with no other traffic, on
       each lane in turn and with an exception, each product checked. The
       planted fault ``drain_skips_request`` (the request register left out of
       the drain) is caught by the bench in sign-off. Pass.
   * - M2
     - Test 1 ends with done set. The controller writes the request to 0 and
       then to 1 and captures soon after. The capture still reads done and
       test 1's fail flags as the answer to test 2, so a cell that failed
       between the tests is missed.
     - breaks function
     - Request and done form a four-phase handshake. Done is cleared while the
       synchronized request is low, and the controller polls until done reads
       0 before it asks again.
     - The ``memory_review`` case: two tests back to back with a fault set
       between them, the second requested only after done reads 0, which must
       see the second test's flag. The planted fault ``done_held`` (done not
       cleared while the request is low) is caught. Pass.
   * - M3
     - Brought through the dispatch bus and the lane's 1x register, whose
       124 bits leave out digit 31, the write pattern could never set bits
       63:60 of a high register file, and every high file would fail on good
       silicon.
     - breaks function
     - The pattern is selected at the table's write-data input, 128
       multiplexers a lane.
     - The fault-free tests of run ``operands,update_bits,memory_idle``, which
       end with done and no flag, and the ``memory_review`` case with bit 63
       (then bits 60 to 62) of a high file stuck at 0, which sets that file's
       flag alone. Pass.
   * - M4
     - The read registers load ``rdata & ~load_zero``, and ``load_zero`` comes
       from the idle reader's digit, which after a drain is an old job's and is
       0 one time in ten. Every test read in such a lane would load zeros, and
       about 41% of tests after traffic would fail falsely. After a reset with
       no job yet the flags would be unknown in four-state simulation.
     - breaks function
     - The test also takes over the read registers' ``load`` and
       ``load_zero``.
     - The ``memory_review`` case: a test after jobs whose multipliers leave a
       zero digit at every lane's reader, with no flag. The planted fault
       ``load_zero_kept`` is caught. ``make dmu_memory_test-run-xcheck`` runs
       a test from reset on the RTL and the synthesized netlist with no ring
       bit of the test unknown. Pass.
   * - M5
     - The plan's rule for a mixed ring (84N less 72 for each older macro)
       gave 768 bits for eight new and eight old macros, against 1,248, and a
       controller shifting 768 bits would start tests at random.
     - breaks function
     - A chain of N macros of this level and M older ones is 84N + 72M bits.
     - The integration notes (section "Memory test derivative"), read against
       the interface's ring table: 8 x 84 + 8 x 72 = 1,248. Pass, by reading.
