======================
Decimal multiply unit
======================

The decimal multiply unit, ``dmu``, multiplies a packed-decimal operand of up
to 31 digits by one of up to 15 digits and returns the 47-digit packed product.
It is hardened in ASAP7 as one flat macro and runs at 900 MHz. A second grade
of the same macro runs at 1,000 MHz (see `1,000 MHz grade`_). A compact
derivative has the same function and ports in a slot 15.7% smaller, with spare
cells for metal-only changes (see `Compact derivative`_), and a low-power
derivative gates the SRAMs' clocks in the same slot (see `Low-power
derivative`_). The work is spread
over five identical lanes. A lane builds the nine multiples of its
multiplicand into a table held in two 64x64 two-port SRAMs, then walks the
multiplier from its least significant digit and adds one table word a cycle
into a carry-save decimal accumulator. With five lanes, each finishing a
multiply every 16 cycles, the unit takes a new request every 3.2 cycles.

What the unit shows at its ports and registers, with the operand format and the
rules a testbench checks, is given in the interface specification
(``doc/interface.rst``). What chip integration needs is in
``doc/integration.rst``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 MHz (1,111 ps) at SS, 0.63 V, 100 C with 5% OCV, setup uncertainty
       33 ps, hold uncertainty 8 ps. Hold is also met at FF.
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 100 MHz)
   * - Size
     - about 48,000 cells (an estimate) and two 64x64 two-port SRAMs a lane,
       with 3 to 5 lanes set by the first synthesis
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - Outline
     - 4:1 rectangle, starting utilization 53%, fixed at RTL freeze
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Static IR drop
     - at most 2% on each rail, with each SRAM taken as 2.5 mW

Names
-----

The limits, the constraints and the sign-off configuration use these names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - ``dmu``, flat, configured by ``signoff/dmu.toml``, ``dmu_1000``
       for the 1,000 MHz grade, configured by ``signoff/dmu_1000.toml``, and
       ``dmu_compact`` for the compact derivative, configured by
       ``signoff/dmu_compact.toml``
   * - Clocks
     - ``clk`` (1.111 ns in ``func``, 1.000 ns in ``dmu_1000``), ``ring_clk``
       (10 ns)
   * - Resets
     - ``rst_n`` for the ``clk`` domain, ``ring_rst_n`` for the ``ring_clk``
       domain, both active low
   * - Modes
     - ``func`` (main) and ``shift`` (both clocks at 10 ns, ``scan_en`` high)
   * - Port prefixes
     - ``req_`` request, ``res_`` result, ``ring_`` configuration ring,
       ``scan_`` test
   * - Lane count
     - ``LANES`` = 5 in ``rtl/dmu_pkg.sv``, never overridden (see
       `Lane count and area`_)

Data flow
---------

Front end
~~~~~~~~~

The request is registered right under the north edge. In the next cycle the
unpack stage right-aligns both fields with byte multiplexers, checks each
nibble, decodes the signs and masks the digits past each field's length. In the
cycle after that, dispatch hands the job to its lane and writes an entry into
the order queue. A request with a data exception is not dispatched to a lane
and goes into the order queue with its tag alone.

``req_ready`` is computed one cycle ahead from credits, so an accepted request
never waits inside the front end. The credit logic counts each lane's free
slots (4 after reset, one fewer at each dispatch, one more at each
``slot_release`` pulse from the lane) and runs a builder timer per lane, which
keeps dispatches to one lane at least 9 cycles apart. It also counts the free
order-queue entries. A lane is eligible when it is enabled and has a free slot
and a free builder. An exception, found only after unpack, gives its lane's
slot and builder back at once.

The ready register and the lane pick are computed for both outcomes of the
coming edge, a request accepted or not, and ``req_valid`` selects between the
two. Without a request the picked lane stays while it is eligible, and
otherwise moves to the next eligible lane. After an acceptance the search starts
past the accepted lane, so the lanes take requests in round-robin order. The
lane that accepts at the coming edge is never eligible in the accepted outcome,
because its slot and builder are not charged until the edge after. With one lane
enabled, ``req_ready`` is therefore low on the edge after an acceptance, and the
next request is taken 9 edges after the previous one, or 3 edges after it when
the previous one was a data exception. An
idle unit with a lane enabled therefore holds ``req_ready`` high. The picked
lane number travels with the request through unpack and dispatch, so a change
of the lane enables steers only later requests.

Lane
~~~~

Each lane has four job slots. A slot holds the multiplier digits, the product
sign and the tag in registers, and owns 16 words of the table at word address
``slot * 16 + multiple``. Words 1 to 9 of each slot are used.

A slot is free again once its job's last table read has been issued. The lane
sends ``slot_release`` then, and the credit logic may dispatch a new job into it
while the old one still waits to resolve. The old job's sign and tag must
therefore leave the slot with that last read. They move into a job register of
the lane, which keeps them until the result register loads. The next job's
reads start only at this job's resolution, so its own last read, and with it
the next load of the job register, comes at least 14 edges after the result
register has taken the sign and tag.

The multiples come from the registered multiplicand (1x), which is 32 digits
wide with digit 31 always zero. Doubling and quintupling are digit-local:

* Digit *i* of 2x is ``(2 d(i)) mod 10``, plus 1 when ``d(i-1)`` is 5 or more.
* Digit *i* of 5x is 5 when ``d(i)`` is odd, plus ``d(i-1)`` halved and rounded
  down.

4x and 8x apply the doubling again. The other four are hard multiples that need
a carry chain, the point that "Design of High-Performance Parallel Fully
Redundant Decimal Multiplier", section 1, makes for 3x. Each takes one pass
through the lane adder: 3x = 2x + 1x, 6x = 5x + 1x, 7x = 5x + 2x and 9x = 8x +
1x. For the multiplicand 12345, the doubling rule gives 24690 and the
quintupling rule gives 61725 without any carry chain.

The nine words are written one a cycle, at the nine edges after dispatch.

Lane adder
~~~~~~~~~~

The lane adder is a 32-digit conditional speculative BCD adder with a
parallel-prefix carry tree and carry-select digit sums, after "Design of
Optimized Conditional Speculative Decimal Adders", sections 2 and 3. The
conditional +6 pre-correction makes the decimal carries equal to the binary
carries out of the digits, so a Kogge-Stone tree over 32 digit generate and
propagate signals finds them, and each carry selects one of two precomputed
digit sums. Its operands and its sum are registered. Operand selection (a build
pair, or the accumulator's digit and carry vectors) happens in the cycle
before, ahead of the operand registers, and the adder itself is a
register-to-register path.

A job uses the adder five times, for its four hard multiples and for the final
resolution of its product. Resolution has priority. The build takes its four
passes on the first free operand cycles after the job arrives and fills the
other write cycles with the digit-local multiples. The nine writes still end 9
cycles after dispatch.

Tables
~~~~~~

A lane has two ``fakeregfile_64x64`` macros behind the wrapper ``dmu_table``,
each with one read port and one write port, both clocked by ``clk``. The low
macro holds digits 0 to 15 of each word and the high macro digits 16 to 31, so
one read gives a whole 32-digit multiple. The read data is registered in flops
placed at each macro's pin edge. A slot is written only after the last read of
its previous job has been sent to the macro. A word is therefore never read and
written in the same cycle. The wrapper ties the write mask to all ones.

Both macros take the same read enable and read address. For each of the 15
multiplier digits of a job, the lane reads word ``slot * 16 + digit`` when the
digit is nonzero and reads nothing when it is zero, so each macro is read once
for every nonzero digit of the job's multiplier. The read enable is low at all
other edges, except that a job dropped by ``rst_n`` can still read at the first
edge of the reset.

Accumulator
~~~~~~~~~~~

Each lane keeps 31 BCD digits ``D(i)`` and 31 stored carries ``C(i)``. One step
takes the registered table word ``M`` for one multiplier digit and forms ``S(i)
= D(i) + C(i) + M(i)``, which is at most 19. It then stores ``D(i) = S(i+1) mod
10`` and sets ``C(i)`` when ``S(i)`` is 10 or more. The low digit ``S(0) mod
10`` is final and shifts into the 15-digit low product register. A zero
multiplier digit reads nothing and feeds a zero word. The first step of a job
ignores the stored state. We keep plain BCD digits with a separate carry bit
rather than an overloaded digit set, because the table words are already in
BCD and the loop then needs only a digit adder with decimal correction.

The plan had 33 positions. Every table word is below 9 x 10^31, so the value
held after each step stays below 10^31 and positions 31 and 32 would always be
zero. ``S(31)`` is the word's top digit alone.

The first steps of 12345 x 67 show the format. The multiplier digits enter as
7, 6 and then zeros.

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 14 18 18

   * - Step
     - Word M
     - S(4) to S(0)
     - Retired
     - D after
     - C after
   * - 1
     - 86415 (7x)
     - 8, 6, 4, 1, 5
     - 5
     - 8641
     - 0000
   * - 2
     - 74070 (6x)
     - 7, 12, 6, 11, 1
     - 1
     - 7261
     - 1010
   * - 3
     - 0
     - 0, 8, 2, 7, 1
     - 1
     - 827
     - 0000

After step 2 the upper part holds 7261 + 1010 = 8271, and with the retired
digits 15 the partial product is 827,115, which is the final product.

The 15th step also loads its digit and carry vectors straight into the adder's
operand registers. The upper digits ``D + C`` then pass once through the lane
adder, and the lane writes its 31 upper and 15 low digits into the result
register, which stores 46 digits. Product digit 46 is tied to zero, because the
product is below 10^46.

Collector
~~~~~~~~~

The order queue has 32 entries of exception flag, lane index and tag. Its head
names a lane or an exception entry. The collector moves that lane's result
register, or the exception entry, into the output register above the south edge
and frees the entry. ``res_tag`` comes from the order-queue entry.

A job enters resolution only when its lane's result register is already empty.
Until then the accumulator and the low product register hold on their
clock-gate enable, and the next job's reads wait. The 15th step itself waits
too, so the 15th table word must stay in the read register. That register
loads only on the edge after a multiplier digit is issued (a zero digit loads a
zero word without a read), and no digit is issued between a job's last read and
its resolution, so the word is kept for as long as the stall lasts. The accumulate loop therefore
has no stall multiplexer, and a stall always falls at the end of a job. A
register that is emptied at the same edge does not count, because the take
comes from ``res_ready`` late in the cycle and would reach the stall and, through
it, the adder's operand selection of 253 flops. The rule costs one cycle, and
only when a resolution was waiting.

``res_ready`` feeds the output register's clock-gate enable, the order-queue
pop, the lane result registers' take and the delivered-result counter, and
nothing in the lanes' step control.

Schedule
--------

A lane runs in frames of 16 cycles. In one frame it does the 15 steps of one
job and one handover cycle, writes the next job's nine multiples into another
slot, and uses the adder for that job's four hard multiples and for the
previous job's resolution. Without contention, counting rising ``clk`` edges
from the edge that accepts the request:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Step
   * - 1
     - unpack registered
   * - 2
     - dispatch, 1x registered in the lane
   * - 3 to 11
     - nine table writes
   * - 12
     - first read address
   * - 13
     - first word in the read register
   * - 14 to 28
     - 15 accumulate steps, the last also loads the adder's operand registers
   * - 29
     - resolution sum registered
   * - 30
     - lane result register loaded
   * - 31
     - output register loaded, ``res_valid`` high

The schedule takes 31 edges against the limit of 32. The testbench measures 31
(``bench_latency_cycles``), a lane interval of 15.98 cycles
(``bench_lane_interval_cycles``) and, with five lanes, a block interval of 3.196
cycles (``bench_block_interval_cycles``) against 3.2. The spare edge was kept for a second
read-data register, which placement showed is not needed (see `Accumulate
loop`_).

Configuration ring
------------------

The ring is a 72-bit shift register on ``ring_clk`` that holds the lane enables
and the two counters (job and exception). Its fields and operations are
specified in the interface document. Only the highest-priority operation acts
at an edge. The enable field (bits 4:0) resets to ones. Bits 7:5 hold the
lane of the last product, added by ECO 1 in release 1.1, and reset to 7, so
the low byte of the ring register resets to 8'hFF.

The enable register sits in the ``ring_clk`` domain, and each enable bit crosses
to ``clk`` through a separate two-flop synchronizer. Because the bits can
arrive in different cycles, a change from 0001 to 0010 can show 0000 or 0011
for a cycle on the ``clk`` side. That is harmless because a lane is picked once,
at the credit, and the choice stays with the request.

The counters run on ``clk``. A four-phase request and acknowledge handshake
copies them continuously into a snapshot register on ``ring_clk``. The ``clk``
side loads its holding register only while its synchronized acknowledge is low,
and the ring side copies it only while its synchronized request is high, so the
holding register is stable whenever it is copied. After ``rst_n`` the ``clk``
side waits 64 ``clk`` cycles, which is more than six ``ring_clk`` periods, and
then until its synchronized acknowledge is low, before it loads the holding
register again. A copy that the ring side had already started therefore still
sees a stable holding register, which has no reset. Its clock gate is not one
of those that ``rst_n`` forces open. The gate opens only with the request and
the synchronized acknowledge low and the wait complete, and the wait restarts at
the first edge in reset, so the register never loads while a copy may be under
way.

ECO 1 adds the lane of the last product to the counters. The output register
keeps the lane number of its result next to the tag, loaded from the order
queue's head through the same clock gate. The counters register it with the
delivery flags, and a 3-bit lane register on the job counter's clock gate
loads it at the edge at which the job counter counts the transfer, unless the
transfer was an exception result. ``rst_n`` sets the lane register to 7. The
holding register and the snapshot each gain three bits for it, so the lane
and both counts cross to ``ring_clk`` together under the same handshake, and
the snapshot's lane bits reset to 7 with ``ring_rst_n``. A capture loads them
into bits 7:5 of the ring register. The change adds 15 flops, all scan flops
on existing clock gates or on the free-running clocks of their domains.

Resets
------

Each reset passes through a two-flop synchronizer in its domain, which clears
asynchronously and releases on the clock. These four flops are the only ones
with an asynchronous reset, because no ASAP7 scan flop has one. The control
registers take the synchronized reset as a synchronous clear, and the reset
forces their clock-gate enables on to let the clear reach gated registers.
That is why each reset must be held for at least 8 cycles of its own clock with
the clock running. Datapath registers have no reset, with one exception:
``res_zero`` and ``res_exception`` are control outputs, so ``rst_n`` clears
them, and they stay low until the first result loads the output register.

``req_ready`` and ``res_valid`` are ANDed with the synchronizer output. They
fall as soon as ``rst_n`` is asserted, and no transfer can happen while the
logic behind them is in reset.

``rst_n`` alone clears the ``clk`` domain. Jobs in flight are dropped without
results, and the order queue, the credits and the counters are cleared and the
lane register is set to 7, while the ring and its enables run on.
``ring_rst_n`` alone sets every lane enable, resets the ring register's enable
and lane fields to match, clears the rest of the ring register and the
snapshot's counts, sets the snapshot's lane field to 7, and leaves the ``clk``
domain undisturbed. The
interface document gives the cycle-level effect of each reset at the ports.

At power-up both resets must be asserted, and ``rst_n`` must be held for at
least 8 ``clk`` cycles after the first rising ``ring_clk`` edge at which
``ring_rst_n`` is asserted. Releasing ``rst_n`` no earlier than ``ring_rst_n``
meets this. The rule is kept for four-state simulation, which cannot show known
outputs in the other order. The unit itself works in that order.

If ``rst_n`` is released before the ring has ever been reset, the lane enables
keep their power-up values. In hardware each of them comes up as a one or a zero, and the core
reset sets the pick to the lowest enabled lane, or to lane 0 when none is
enabled. From then on the pick stays within lanes 0 to 4, and ``req_ready`` is
high only with an enabled lane picked. Until the ring reset the unit therefore
serves the enabled lanes alone, or holds ``req_ready`` low when none is
enabled. A later ``ring_rst_n`` sets every enable, and the other lanes join as
the interface specification gives for ``ring_rst_n`` alone.

A four-state simulation of this order starts with unknown enables, which make
``req_ready`` unknown. A request offered then is taken with an unknown
handshake and makes every credit count unknown, and since only ``rst_n`` clears
these counts, the unit stays unknown after the ring reset. Without requests the
netlist still keeps an unknown pick after the ring reset. The pick register has
no reset and holds its value while its lane stays eligible, so the unknown
value feeds itself, and the first request spreads it to ``req_ready``. The
RTL's ``if`` statements read the unknown as false and hide this.

The late ring reset check (``make reset-order``) runs this order on the RTL in
two states, with requests offered in every cycle from the release of ``rst_n``
and ``ring_rst_n`` asserted 300 ``clk`` cycles later. Eight seeds start from a
random state, and 32 more runs start from each value of the enable register,
with the pick set to each value from 0 to 7 in turn. In all 40 runs the pick
never leaves lanes 0 to 4 and is never ready on a disabled lane, every request
after the ring reset is taken within 11 cycles, and every result matches the
reference model. ``make reset-order-fails`` shows the check failing on four
planted faults.

Test
----

The design is full scan with mux-D scan flops. A flow script swaps them in
after the floorplan. The netlist has 7,900 flops. Eight balanced chains of 969
flops hold the ``clk`` flops and a ninth chain of 144 flops holds the
``ring_clk`` flops, so no chain mixes clocks. Only the four reset synchronizer
flops stay off the chains. Each scan flop (``SDFHx1_ASAP7_75t_L``) inverts,
because it has only an inverted output.

ECO 1 adds 15 flops in release 1.1, so the netlist has 7,915. The ECO stage
inserts each new flop into a chain just ahead of the nearest scan flop on the
same clock whose chain is still below its balanced share. The three snapshot
flops of the lane field join the ring chain, which grows to 147 flops, and the
twelve new ``clk`` flops leave four chains of 970 and four of 971
(``runs/12_eco1.rst``).

The chains are stitched twice. After the first global placement they are
stitched by location, so that placement sees short scan wires. Once the clock
tree is built they are stitched again along its leaves: the ``clk`` flops are
grouped by the net on their clock pin, cut into eight bands of equal count, and
each chain runs through whole leaf groups. Two neighbours on a chain then share
their clock path up to the leaf, and the 5% derates act only on the last few
micrometres. Stitched by location alone, 3,088 of the 7,887 scan hops crossed
between leaves, and the hold repair after the tree took 3,089 buffers. Along
the leaves 296 hops cross, and it takes 1,500 (``runs/09_scan_order.rst``).

Every clock gate is an instance of ``dmu_clock_gate``, which instantiates the
kit cell ``ICGx1_ASAP7_75t_L``. The RTL has 100 of them, and synthesis infers
none. ``scan_en`` drives the test enable of all of them. The sign-off mode
``shift`` holds ``scan_en`` at 1 and both resets inactive. The flow's
constraints leave ``scan_en`` free, because a clock gate whose test enable is
held at 1 passes no clock edge in the timer, and the flow would then see the
gated flops as unclocked and skip hold repair on their shift paths. The SRAMs
are not covered by scan. Their read registers are on the chains.

Floorplan
---------

The block fills a strip between the load-store unit to the north and the store
queue to the south, which fixes its height once the outline is frozen. The
request port is on the north edge, the result port on the south edge, and
clocks, resets, ring and scan on the west edge.

.. figure:: images/dmu_placed.png
   :width: 100%

   The placed block: lanes 0 and 1, the centre column and lanes 2 to 4 from
   west to east, with each lane's SRAM pair flush with the north edge.

Lane count and area
~~~~~~~~~~~~~~~~~~~

``LANES`` may be 3 to 5, and it is set to the value whose first synthesis
comes nearest the size estimate of about 48,000 cells. At four lanes the first
synthesis mapped 25,950 cells, 6,532 of them flops, with every unit at its full
size. The flops came out as planned, but the other logic takes less than half
of the 41,700 cells of 0.09 µm² that the plan expected. Five lanes come
nearest the estimate, so ``LANES`` is 5: synthesis maps 31,552 cells, 7,900 of
them flops, with 100 clock gates and ten SRAMs. The planned size is corrected
to this count, because nothing is missing from the design. The cell figure in
the locked limits (96,000) is a ceiling of twice the estimate, since synthesis
settings alone move the count by half. It is not a planned count.

Five lanes give one multiply every 3.2 cycles at the block, and each lane
still finishes one every 16 cycles.

Utilization is standard cells and macros over the core area, measured on the
netlist after the scan swap and before taps, buffering and repair. The
floorplan check (``make check-floorplan``) measures it:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Part
     - Count
     - Area (µm²)
   * - Scan flops (``SDFHx1``)
     - 7,896
     - 2,878
   * - Other cells, with the 100 clock gates and 4 synchronizer flops
     - 23,656
     - 2,412
   * - SRAMs (8.36 x 28.0 µm)
     - 10
     - 2,341
   * - Total
     -
     - 7,631

Outline
~~~~~~~

At 53% and 4:1 the measured area asks for a core of 14,400 µm², 60.0 µm tall.
On the placement grid of 0.27 µm rows and 0.054 µm sites, 4:1 means 20 sites
for every row. The nearest such outline is 222 rows of 4,440 sites, a core of
239.76 µm by 59.94 µm (14,371 µm²), which the netlist fills to 53.1%. The die
equals the core. The first estimate of the strip (61 µm) does not bind the
outline, which follows from the design's own area at RTL freeze.

The RTL is frozen at five lanes as of commit 6859f21, which fixed this
outline. Its RTL is that of commit 5100c36, which set ``LANES`` to 5. A later
RTL change needs a reason from a report, a review or a failing test, and the
outline stays as it is.

Columns and lane width
~~~~~~~~~~~~~~~~~~~~~~

From west to east the core holds lanes 0 and 1, a centre column, and lanes 2,
3 and 4. The centre column has the front end in its north half and the
collector and output register in its south half. The request pins sit above it
and the result pins below it, so operands and results never cross more than
the three eastern lanes. The ring logic sits next to its pins at the west
edge.

Three things set the lane width ``L`` and the centre column ``C``, with
``5 L + C`` = 239.76 µm:

* The 207 request pins sit on the north edge between the halos of the two
  macros that face the centre column, a span of ``L - 16.72 - 2 x 3 + C`` µm.
  At the 0.19 µm pin pitch that routed at four lanes they need 39.3 µm, so
  ``L + C >= 62.0`` µm, which gives ``L <= 44.4`` µm.
* Each half of a lane's read word fans out over half the lane, so a wider lane
  lengthens the accumulate loop's wire. At 44 µm each half spans about 22 µm.
* Every macro needs rows next to its pins for the hold buffers of its inputs
  (see `Macros and rows`_), at least 5 µm after the halo, so
  ``(L - 16.72) / 2 - 3 >= 5`` µm and ``L >= 32.72`` µm.

We take the widest lane that the pins allow, 815 sites (44.01 µm). The centre
column takes the remaining 365 sites (19.71 µm) and the request span is 41.0
µm.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Column
     - West edge (µm)
     - East edge (µm)
     - Macro pair (µm)
   * - Lane 0
     - 0
     - 44.01
     - 13.608 to 30.328
   * - Lane 1
     - 44.01
     - 88.02
     - 57.618 to 74.338
   * - Centre column
     - 88.02
     - 107.73
     -
   * - Lane 2
     - 107.73
     - 151.74
     - 121.338 to 138.058
   * - Lane 3
     - 151.74
     - 195.75
     - 165.348 to 182.068
   * - Lane 4
     - 195.75
     - 239.76
     - 209.358 to 226.078

Macros and rows
~~~~~~~~~~~~~~~

A lane's two SRAMs stand back to back on the lane's centre line, flush with the
north edge, with their bottom edges at 31.92 µm on the M4 track grid. The low
macro is unflipped with its pins facing west, and the high macro is mirrored
with its pins facing east. The read-data pins lie in the bottom 6 µm of each
macro, next to the accumulator rows below. Each half of the read word then
fans out over its half of the lane into the accumulator digits, which run west
to east in digit order in the full-width rows below the macros, and no read
word leaves its own lane. The flow places these 343 flops of each lane by rule
before global placement: the read registers in the rows beside their macro's
pin edge, from its bottom edge up, the digits and carries in five rows under
the macros, and the low product register below the low half. They hold their
places through global placement and then go to the legalizer. Left to itself,
the placer pulled the accumulators of lanes 0 and 1 into the centre column and
beyond (``runs/08_five_lanes.rst``). Macros get a halo of 3 µm on the pin side and 1.08 µm
(four rows) below.

Two rules bind the rows beside the macros:

* Every row segment lies within the kit's tap distance of a tap. The tap cell
  is also the end cap, so every segment, however short, has a tap at each end.
  In between, taps stand in a checkerboard at a distance of 25 µm, which puts
  them 50 µm apart in each row, with the next row offset by 25 µm. A point of a
  full-width row can then be up to 25 µm from the nearest tap in its own row
  (the floorplan check measures 24.89 µm), against the 30 µm that sign-off
  allows. The segments beside the pairs are 10.58 µm at the outer edges of
  lanes 0 and 4, 21.22 µm between two pairs and 40.93 µm across the centre
  column.
* The macro inputs need hold buffers at every corner, about five for each of
  the 78 timed inputs of a macro. At roughly 0.1 µm² each that is some 40 µm²
  beside each macro, so the rows next to each macro's pin edge must run over
  its full height and be at least 5 µm long (140 µm² of rows). The 10.58 µm
  segments leave 296 µm². These rows stay rows and get at most a partial
  placement blockage.

An earlier rule asked for rows of at least 14 µm beside each pair, because
shorter rows were thought to get no taps. The placed five-lane design shows
taps in every 10.58 µm segment, and sign-off's tap rule passes on it, so that
rule does not bind.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - Edge
     - Pins
     - Span
     - Layer, pitch
   * - North
     - 207
     - between the halos of lane 1's high macro and lane 2's low macro, 77.34
       µm to 118.34 µm (41.0 µm)
     - M5, about 0.20 µm
   * - South
     - 202
     - 60 µm centred under the centre column, 67.88 µm to 127.88 µm
     - M5, about 0.30 µm
   * - West
     - 28
     - full height
     - M4, about 2.1 µm
   * - East
     - none
     -
     -

Keeping the request pins off the macro halos lets each request bit have its
input register right under the edge. Supply pins are the M8 and M9 straps.

Clocking
--------

``clk`` enters at the west edge and drives one tree across the strip, built of
``BUFx12_ASAP7_75t_L`` with a skew target of 30 ps. The tree builder gave the
SRAMs a tree of their own, which clocked them far ahead of the registers around
them. The flow therefore takes the SRAMs' clock pins (``rclk`` and ``wclk``)
off the clock net while the tree is built. Afterwards each macro gets a buffer
of its own beside its pins, hung on the register tree at the level where the
macro's clock arrives nearest the mean arrival of the registers. In each lane
the accumulator and the low product register sit behind one clock gate, whose
enable is the step enable, and that gate provides the hold described under
Collector.

``ring_clk`` clocks the 146 ring-side flops next to the west pins (149 from
release 1.1). Three kinds
of signal cross between the domains:

* the lane enables, each through a two-flop synchronizer into ``clk``,
* the counter handshake, with the request synchronized into ``ring_clk`` and
  the acknowledge into ``clk``, and the 64-bit holding register (67 bits from
  release 1.1, with the lane field) kept stable by the protocol,
* the two resets, each through a two-flop synchronizer.

The constraints bound each crossing and the asynchronous reset inputs with a
maximum delay of one core period, 1.111 ns, and give them no hold check. In
``shift`` both clocks run at 10 ns.

Timing budgets
--------------

``dmu`` is flat, so sign-off times the whole block at once and no
flat-timing script across a hierarchy is needed. As built, the lane adder's
carry tree, not the accumulate loop, is the worst setup path in every routed
run (``runs/README.rst``).

Accumulate loop
~~~~~~~~~~~~~~~

Each step of the loop is one cycle with no multicycle path. The path runs from
the read-data register through up to 25 µm of buffered wire, one AND gate for
the job start, the three-input digit adder with decimal correction, and the
scan multiplexer of the destination flop. The digit and carry registers feed
the same adder through the start gate. The estimate below comes from the
slow-corner LVT library with the 5% late derate, before placement. The wire and
skew lines are allowances.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Element (estimate)
     - ps
   * - Read register clock-to-output (``SDFHx1``, 4.5 fF)
     - 92
   * - Wire up to 25 µm with one buffer (allowance)
     - 40
   * - Job-start gate
     - 32
   * - 4-bit sum of digit, word digit and stored carry
     - 159
   * - Decimal correction and digit select
     - 205
   * - Setup of the scan flop, multiplexer included
     - 39
   * - Clock skew (allowance)
     - 30
   * - Setup uncertainty
     - 33
   * - Total
     - 630
   * - Left of 1,111 ps
     - 481

On the routed layout of run 9, with propagated clocks and extracted
parasitics, the per-lane loop report (``make loop-report``) gives every lane at
least 524.2 ps of setup slack at SS (lane 1, read register to accumulator) and
18.6 ps of hold at FF. The job-start signal comes from one register a lane and
fans out to the 155 digit and carry inputs, and that margin covers its
buffering. The read registers and accumulator digits are placed by rule in
their own lane (see `Macros and rows`_), so the loop's wire stays within the
half lane that the estimate allows for.

Other paths
~~~~~~~~~~~

The lane adder's carry tree is register to register, with operand selection a
cycle ahead, and has the full period. The SRAM read takes 218 ps from clock to
read data in the macro's view, into flops at the pin edge. That view is typical
only, so the constraints derate the macro by 10%, and figures that rest on it
are estimates.

Request inputs arrive 445 ps into the cycle and feed only the input registers
under the north edge, and ``req_valid`` also the select in front of the ready
and lane-pick registers. Result outputs leave from the output register above
the south edge, and the outside takes 500 ps. All inputs, the clocks included,
are driven by ``BUFx2_ASAP7_75t_L``, and all outputs drive 4 fF. Ring ports
have 4 ns each way on ``ring_clk``. In ``shift`` each port has 4 ns each way
against its 10 ns clock. Port budgets count from the mean clock arrival at the
port registers.

Timing repair fixes hold at both corners with a margin of 10 ps, because the
flow's hold figure at the fast corner agrees with sign-off's within 1 ps
(``runs/03_estimates_and_hold.rst``).

Vt mix
~~~~~~

Standard cells use LVT. Synthesis and repair take SLVT only where a path needs
it, mostly in the lane adder. The routed design has 1.0% SLVT cells (``make
check-vt``) against the cap of 25%. The flops stay LVT.

Power grid and IR drop
----------------------

Signals route on M2 to M7, with M1 only for cell pins, and clocks on M4 to M7.
The grid has M1 and M2 followpins and these straps, all of which are the
block's supply pins:

* M9 straps 1.6 µm wide, running north to south every 10.8 µm for each rail,
  with stacked vias down to the followpins. They stop under the macros' south
  halo. At the 2.7 µm offset every row segment beside the macros still has one
  of each rail (ground at 2.70 µm and power at 8.10 µm beside lane 0, ground at
  229.50 µm and power at 234.90 µm beside lane 4), which the floorplan check
  holds.
* four M9 straps over every macro, two of each rail, 0.96 µm wide at a 2 µm
  pitch, with stacked vias down to the macro's M4 supply pins,
* M8 straps running east to west, each centred on a rail of its own net, which
  tie the M9 straps together. Over a macro an M8 strap must also clear the
  stacked vias on the macro's M4 supply pins of the other net, which alternate
  every 0.768 µm. The straps are 0.144 µm wide, and the grid script takes each
  net's row within one 10.8 µm pitch that leaves the most room to those vias,
  ground on even row boundaries and power on odd ones. With the macros' bottom
  edges at 31.92 µm that is row 4 (1.08 µm) for ground and row 7 (1.89 µm) for
  power, 0.696 µm and 0.702 µm from the nearest via centre of the other net.

The block is fed over its M9 pins, so the drop inside the block lies in the
followpins, the via stacks and the macro straps. The budget is taken at the
slow-corner supply, 2% of 0.63 V, which is 12.6 mV. Sign-off measured 1.65%
(11.5 mV) on the worse rail at 85.7 mW of workload power at the typical corner
(run 9, ``runs/10_five_lane_signoff.rst``). The SRAMs draw 74.8 mW of it, the
specification's 2.5 mW each on top of the power of their timing view, and the
standard cells 10.8 mW. The estimate below, with that split, shows where the
drop comes from. It kept the four-lane pitch.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Standard-cell current at 0.63 V
     - 17.2 mA
   * - Current per power followpin, which feeds the rows on both sides, over
       the 40,958 µm of rows left beside the macros and halos
     - 0.84 µA/µm
   * - Same in the accumulator rows (taken as 3x average)
     - 2.5 µA/µm
   * - M1 and M2 followpins in parallel
     - 28 Ω/µm
   * - Via stack M2 to M9, single cuts
     - 81 Ω
   * - SRAM current at 0.63 V, each
     - 11.9 mA
   * - Via stack M4 to M9, single cuts
     - 46 Ω

A followpin fed by straps at pitch ``P`` from both ends drops ``j r P^2 / 8``
at its middle, and each crossing carries ``j P`` through its via stack. In the
accumulator rows at ``P`` = 10.8 µm that is 1.0 mV along the followpin and 2.2
mV in the stack, 3.2 mV in all.

Each SRAM draws its current through its 18 VDD stripes on M4, which run across
its full width. With two M9 straps of each rail over the macro, each stripe
carries about 0.33 mA into the stack at each crossing, up to 15 mV through
single cuts. The grid script allows up to two cuts a level in these stacks,
which would halve that, and the measured 11.5 mV lies between the two. The SRAMs set the
drop, and a single strap of each rail would double their part, so every macro
gets two.

1,000 MHz grade
---------------

The level ``dmu_1000`` is release 1.1 laid out again for a 1.000 ns core
clock. Its function is release 1.1's, from the same RTL with ECO 1 applied,
and so are its ports, its pins (names, places, layers and order), its outline
and the places of its SRAMs. A top can therefore take either macro in the same
slot. Only the implementation differs, that is the synthesis, the placement of
the standard cells, the clock tree, the routing and the via stacks of the
SRAMs' supply. The core clock of 1,000 MHz is one eighth of the DDR5-8000
transfer rate, as 900 MHz is of DDR5-7200.

.. figure:: images/dmu_1000_layout.png
   :width: 100%

   Routed layout of the grade, M6 and M7 over the ten register files.

Limits
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - 1,000 MHz grade
   * - ``clk`` in ``func``
     - 1.111 ns (900 MHz)
     - 1.000 ns (1,000 MHz)
   * - Uncertainty, every clock
     - 33 ps setup, 8 ps hold
     - 33 ps setup, 8 ps hold
   * - ``ring_clk``
     - 10 ns
     - 10 ns
   * - Every clock in ``shift``
     - 10 ns
     - 10 ns
   * - Request inputs and ``res_ready``
     - arrive 445 ps after ``clk`` (40% of the period)
     - arrive 445 ps after ``clk`` (44.5%)
   * - ``req_ready`` and result outputs
     - leave 500 ps to the outside (45%)
     - leave 500 ps to the outside (50%)
   * - Ring ports in ``func``, every port in ``shift``
     - 4 ns each way
     - 4 ns each way
   * - Crossings and asynchronous inputs
     - 1.111 ns
     - 1.000 ns
   * - Power of each SRAM, added to its view
     - 2.5 mW
     - 2.78 mW
   * - Static IR drop, worse rail
     - 2% of 0.63 V (12.6 mV)
     - 12.6 mV, checked as 1.8% of 0.7 V
   * - Lane interval, block interval, latency
     - 16, 3.2 and 32 ``clk`` cycles
     - 16, 3.2 and 32 ``clk`` cycles
   * - Outline
     - 239.76 µm by 59.94 µm
     - 239.76 µm by 59.94 µm

Clock and budgets
~~~~~~~~~~~~~~~~~

The request and result budgets keep release 1.1's absolute figures, which are
a larger share of the shorter period. The 111 ps that the faster clock takes
away therefore all come off the macro's side. A request input has 555 ps
instead of 666 ps from the pin to its input register, and a result output has
500 ps instead of 611 ps from the output register to the pin, both before
uncertainty. The uncertainties stay at 33 ps and 8 ps. The ring clock and the
shift clock do not change, and neither do the 4 ns budgets of the ring and
shift ports.

Crossings and the asynchronous reset inputs are bounded by one core period, as
in the release, which is now 1.000 ns. Because the bound follows the core
period, a value that crosses into ``clk`` still settles within one cycle, and
the rules below that count ``clk`` edges keep their counts.

Each SRAM is taken as 2.78 mW on top of the power of its view. This is the
release's 2.5 mW at 900 MHz scaled with the clock (2.5 x 1000/900).

IR drop
~~~~~~~

The budget is still 2% of the slow-corner 0.63 V, which is 12.6 mV. Sign-off
computes the drop at 0.7 V, where 12.6 mV is 1.8%, so the grade's limit is
written as 1.8%.

Release 1.1 measured 11.5 mV. Scaled with the clock, as the SRAM power is, the
same grid would drop about 11.5 x 1000/900 = 12.8 mV, which is over the limit.
The SRAMs set the drop (see `Power grid and IR drop`_), and the estimate for
their M4 to M9 stacks through single cuts grows from 15 mV to about 16.7 mV.
The grade therefore aims at release 1.1's 11.5 mV and puts a second cut at
every level of the via stacks of the SRAMs' supply, which halves that part.
Sign-off measured 1.83% (12.8 mV) on the grade's first layout, whose stacks
still had one cut from M5 to M6, and 1.56% (10.9 mV) with two (runs 11 and 12,
``runs/13_grade_1000.rst``).
The limit at the macro's M9 pins is unchanged, so the top's share of the
chip's drop budget stays as it is for release 1.1.

Implementation
~~~~~~~~~~~~~~

The grade uses the release's synthesis settings and flow. Synthesis gave +26.8
ps at 1,000 ps with its 15% late derate, and placement with the release's
settings +59.2 ps at SS before the clock tree and +79.1 ps at global route, so
no margin, density or Vt setting needed to change. What differs:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - Grade
     - Reason
   * - Core period and crossing bound
     - 1,000 ps
     - ``constraints/dmu_1000/period.sdc``, read by synthesis, layout and
       sign-off alike
   * - Detailed-route entry bound
     - -20 ps
     - 2% of the period, as the release's -22 ps
   * - Signal pins
     - copied from ``views/eco1/dmu.lef``
     - the pin placer follows the netlist, and a new synthesis moved 411 of
       437 pins
   * - Macros' via stacks
     - ``M6_M5`` rule left out
     - two cuts at M5 to M6, as at every other level (see IR drop above)

Cycle rules at 10:1
~~~~~~~~~~~~~~~~~~~

The clock ratio goes from 9:1 to 10:1, so every wait that the RTL counts in
``clk`` cycles takes less time and covers fewer ``ring_clk`` periods. The
table lists every rule of this specification and of the interface
specification that counts ``clk`` cycles against ``ring_clk`` periods, with
its figures at both ratios.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Rule (where stated)
     - 9:1, 900 MHz
     - 10:1, 1,000 MHz
     - Why it holds at 10:1
   * - Each reset is held for at least 8 cycles of its own clock (both
       documents, Resets)
     - ``rst_n`` 8.9 ns, ``ring_rst_n`` 80 ns
     - ``rst_n`` 8.0 ns, ``ring_rst_n`` 80 ns
     - Each reset counts only its own clock.
   * - At power-up ``rst_n`` is held for at least 8 ``clk`` cycles after the
       first rising ``ring_clk`` edge at which ``ring_rst_n`` is asserted
       (both documents, Resets)
     - 8.9 ns, 0.89 ring periods
     - 8.0 ns, 0.80 ring periods
     - The count runs in ``clk`` edges from a ring edge, and the enables
       reach the ``clk`` side through crossings bounded by one core period.
   * - Releasing ``rst_n`` no earlier than ``ring_rst_n`` meets the rule above
       (both documents, Resets)
     - at least 70 ns, 63 ``clk`` cycles
     - at least 70 ns, 70 ``clk`` cycles
     - ``ring_rst_n`` lasts at least 7 ring periods after its first edge,
       far more than 8 ``clk`` cycles at either ratio.
   * - After ``rst_n`` the ``clk`` side waits 64 ``clk`` cycles, more than six
       ``ring_clk`` periods, before it loads the holding register again
       (specification, Configuration ring)
     - 71.1 ns, 7.1 ring periods
     - 64.0 ns, 6.4 ring periods
     - Still more than six. A copy that the ring side had started lands at
       most two ring edges after the request falls at the first edge in
       reset, and the wait begins only after the reset and its synchronizer.
   * - A capture at or before 64 ``clk`` periods plus 2 ``ring_clk`` periods
       after the synchronized release of ``rst_n`` still reads the snapshot
       from before the first reset of a series in which each ``rst_n`` is
       asserted within 24 ``ring_clk`` periods of the previous release
       (interface, Counters and the snapshot's age)
     - 91.1 ns, 9.1 ring periods
     - 84.0 ns, 8.4 ring periods
     - This says how long the old snapshot is still seen and asks nothing of
       the design. The testbench computes it from its core period, so
       ``test=reset_f5`` captures inside the shorter time.
   * - T is 16 ``ring_clk`` periods in the window of a captured pair, normally
       and after ``ring_rst_n`` (interface, Counters and the snapshot's age)
     - 160 ns, 144 ``clk`` cycles
     - 160 ns, 160 ``clk`` cycles
     - A handshake round takes about six ring periods and six ``clk`` cycles.
       Its ``clk`` part shrinks from 6.7 ns to 6.0 ns, so the oldest pair
       that a capture can return is younger than at 9:1.
   * - The window reaches back before ``rst_n`` while it is asserted and up to
       24 ``ring_clk`` periods after its release, or before the first ``rst_n``
       of a series in which each is asserted within 24 ``ring_clk`` periods of
       the previous release (interface, Counters and the snapshot's age)
     - 240 ns, 216 ``clk`` cycles
     - 240 ns, 240 ``clk`` cycles
     - The first load after the release comes about 66 ``clk`` cycles after
       the pin rises (the synchronizer and the 64-cycle wait), 73.3 ns at 9:1
       and 66.0 ns at 10:1, so its copy lands earlier.
   * - Requests accepted after the fourth rising ``clk`` edge that follows an
       update edge are placed by the new enables, and after ``ring_rst_n``
       alone disabled lanes take requests from the fourth edge after the
       enables were set (interface, Operations and Resets)
     - 4.4 ns, 0.44 ring periods
     - 4.0 ns, 0.40 ring periods
     - The count runs in ``clk`` edges from the ring edge, and each enable bit
       crosses within one core period into its synchronizer.
   * - After an update that clears all enables, no request is accepted after
       the fourth rising ``clk`` edge that follows the update edge
       (interface, Operations)
     - 4.4 ns, 0.44 ring periods
     - 4.0 ns, 0.40 ring periods
     - As for the fourth edge above.

No rule breaks at 10:1. The rules that count ``clk`` edges from a ``ring_clk``
edge keep their counts, and the rules set in ``ring_clk`` periods get more
room, because the ``clk`` part of the handshake behind them gets shorter. The
one figure that moves the other way is the restart wait counted in ring
periods, from 7.1 to 6.4, and it is still well over the two ring periods that
it must cover.

Compact derivative
------------------

The level ``dmu_compact`` is release 1.1 laid out again for a shorter slot in
the same strip. Its function, ports, clocks, port budgets, SRAM power, layers
and Vt cap are release 1.1's, and so are its height and its pin sides. The
outline is 202.122 µm wide instead of 239.76 µm, and the block carries spare
cells for metal-only changes, which the release does not have. The sources are
``rtl/`` with ``eco/rtl.patch`` and the testbench with ``eco/tb.patch``, copied
and patched under ``build/dmu_compact/src`` by ``make dmu_compact-src``.
Synthesis uses the release's script and settings and maps the same 31,540
cells as for release 1.1. The constraints are release 1.1's files in
``constraints/``, and the sign-off configuration ``signoff/dmu_compact.toml``
includes the level's locked limits.

Sign-off's ``frozen`` check holds only the ports (names, widths and directions)
against release 1.1's final layout, so a top connects the derivative exactly as
it connects release 1.1. The outline, the pin places, the cells, the wiring and
the clock tree are the derivative's own. What this section leaves out is as the
sections above describe it.

.. figure:: images/dmu_compact_layout.png
   :width: 84%

   Routed layout of the compact derivative, M6 and M7 over the ten register
   files, at the scale of the grade's picture.

Limits against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Compact derivative
   * - Outline rule
     - 4:1, starting utilization 53%
     - die area at most 12,130 µm², die height 59.93 µm to 59.95 µm,
       starting utilization at least 63%
   * - Outline
     - 239.76 µm by 59.94 µm (14,371.2 µm²)
     - 202.122 µm by 59.94 µm (12,115.2 µm²)
   * - ``clk``, ``ring_clk``, every clock in ``shift``
     - 1.111 ns, 10 ns, 10 ns
     - 1.111 ns, 10 ns, 10 ns
   * - Port budgets and crossing bound
     - 445 ps in and 500 ps out on ``clk``, 4 ns on ring ports and in
       ``shift``, crossings 1.111 ns
     - the same
   * - Power of each SRAM, added to its view
     - 2.5 mW
     - 2.5 mW
   * - Static IR drop, worse rail
     - 2% of 0.63 V (12.6 mV)
     - 12.6 mV, checked as 1.8% of 0.7 V
   * - Lane interval, block interval, latency
     - 16, 3.2 and 32 ``clk`` cycles
     - 16, 3.2 and 32 ``clk`` cycles
   * - Layers, SLVT share, cell ceiling
     - M1 to M7 for signals, M8 and M9 for power, SLVT at most 25%, 96,000
       cells
     - the same
   * - Ports
     - its own
     - release 1.1's names, widths and directions
   * - Spare cells
     - none
     - at least 15 flops and 40 gates in each lane and in the centre column,
       with a group within 20 µm of every row point

Width of the outline
~~~~~~~~~~~~~~~~~~~~

The strip fixes the height at release 1.1's 222 rows (59.94 µm), so the area
limit sets the width. 12,130 µm² over 59.94 µm is 202.37 µm, which allows at
most 3,747 sites of 0.054 µm (202.338 µm, 12,128.1 µm²). Release 1.1's scan
netlist measures 7,634.5 µm² of cells and macros after the scan swap, by the
measure of `Lane count and area`_, and 2,340.8 µm² of that are the ten SRAMs.
In 3,747 sites it fills only 62.95%, under the 63% that the limits ask for.
Each site less adds about 0.017 points. 3,744 sites still give 62.999%, and
3,743 sites (202.122 µm, 12,115.2 µm²) give 63.02%, so that is the widest
outline at 63% or more. The core is 222 rows of 3,743 sites, and the die equals
the core. Its area is 15.7% less than release 1.1's 14,371.2 µm². The floorplan
check's swap stage measures 63.0% and prints this outline.

Lane width
~~~~~~~~~~

The bounds of `Columns and lane width`_ now act on ``5 L + C`` = 202.122 µm:

* The request span between the halos of the two macros that face the centre
  column is ``L + C - 16.72 - 2 x 3`` µm. The 207 request pins need 39.3 µm, so
  ``L + C >= 62.0`` µm, ``4 L <= 140.1`` µm and ``L <= 35.03`` µm.
* The rows beside each pair must hold the macros' hold buffers, so
  ``(L - 16.72) / 2 - 3 >= 5`` µm and ``L >= 32.72`` µm as before.

A narrower lane only shortens the accumulate loop's wire. Between the two
bounds the choice follows the density of the lanes against that of the centre
column. We measured each lane's logic on release 1.1's placed cells with ``make
lane-cells`` on its final layout. A gate belongs to a lane when every register
or macro input that it feeds through gates alone is in that lane. Lanes 0 to 4
hold 933.5, 928.6, 949.2, 945.6 and 941.8 µm², each about 485 µm² of registers
and 444 µm² to 464 µm² of gates. The shared logic (front end, order queue,
collector, counters, ring, clock tree, scan-path and port buffers) holds
1,026.6 µm² of the 5,725.2 µm² in all. The lanes therefore hold 82% of the
cells, where the plan assumed about 85%.

A lane of width ``L`` has ``L x 59.94`` µm² of rows less the pair's keep-out,
which is 22.72 µm wide (16.72 µm of macros and two 3 µm halos) and 29.1 µm
tall, from the SRAMs' south halo to the north edge. That leaves about
``59.94 L - 661`` µm², or 1,436 µm² at 35 µm, where ``make lane-cells`` counts
1,432.9 µm² by sites. The centre column has 27.122 x 59.94 = 1,625.7 µm².

At ``L`` = 35 µm an average lane is filled to 940 / 1,433 = 65.6% and the
centre column to 1,026.6 / 1,625.7 = 63.1%. The two would be equal at about
35.3 µm, just past what the pins allow. At 34 µm a lane would be 68% full and
the centre column 53%. We take ``L`` = 35.0 µm, the widest lane that the
request pins allow, which also nearly balances the lanes and the centre column.
The centre column is then 27.122 µm wide, ``L + C`` is 62.122 µm and the
request span 39.38 µm. By the same arithmetic release 1.1's lanes of 44.01 µm
are filled to about 47% on average beside a centre column of 19.71 µm, and its
placed lanes range from 35.5% to 65.6%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Column
     - West edge (µm)
     - East edge (µm)
     - Macro pair (µm)
   * - Lane 0
     - 0
     - 35
     - 9.126 to 25.846
   * - Lane 1
     - 35
     - 70
     - 44.118 to 60.838
   * - Centre column
     - 70
     - 97.122
     -
   * - Lane 2
     - 97.122
     - 132.122
     - 106.218 to 122.938
   * - Lane 3
     - 132.122
     - 167.122
     - 141.210 to 157.930
   * - Lane 4
     - 167.122
     - 202.122
     - 176.256 to 192.976

Rows and accumulator placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM pairs stand as `Macros and rows`_ describes, on each lane's centre
line and flush with the north edge, with the same orientations and halos. The
row segments beside the pairs are 6.10 µm wide at the outer edges of lanes 0
and 4, 12.2 µm to 12.3 µm between two pairs and 39.3 µm across the centre
column, as the floorplan check measures them. The tap rule is unchanged. Every
segment has a tap at each end, because the tap cell is also the end cap, and
the farthest row point lies 24.89 µm from a tap. The outer segments leave 6.10
x 28 = 171 µm² of rows beside each outer macro for the hold buffers of its
inputs, against the 40 µm² or so that they need.

The release places the 31 digits of each accumulator bit in one row of its
lane. A 35 µm lane holds about 24 scan flops of 1.35 µm in a row, so 31 do not
fit, and neither do the low product's 15 digits under half a lane. The
derivative gives every digit bit two rows. The digits run west to east in digit
order across the whole lane at a pitch of 1.065 µm, the even digits in the
upper of the bit's two rows and the odd digits in the lower one. Each flop
then finds its neighbouring digits within one row and 2.2 µm. Bit 2 of digit
6, for example, is centred 7.92 µm from the lane's west edge in the upper row
of bit 2, and bit 2 of digit 7 at 8.99 µm in the row below it. The carries take
the next two rows in the same way. The low product register takes the four
rows below them, one for each bit, with its 15 digits across the whole lane at
2.2 µm. That makes 14 rows, 3.78 µm, under the macros.

The read registers are placed as in the release, in the rows beside their
macro's pin edge from its bottom edge up, four flops a row. The flow anchors
these 343 flops of each lane, 1,715 in all, before the first global placement
and hands them to the legalizer after the second. The floorplan check's lane
rule, that every read register and accumulator flop lies inside its own lane,
passes on every lane.

Pin regions
~~~~~~~~~~~

The pin sides are release 1.1's. The pin placer sets the places and the order
within the regions below, after the grid, so that the pins clear the rail
stacks.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 26 16

   * - Edge
     - Pins
     - Region
     - Placed
     - Layer
   * - North
     - 207
     - between the halos of lane 1's high macro and lane 2's low macro,
       63.838 µm to 103.218 µm (39.38 µm)
     - 63.95 µm to 100.72 µm
     - M5
   * - South
     - 202
     - 60 µm centred under the centre column, 53.56 µm to 113.56 µm
     - 53.68 µm to 113.48 µm
     - M5
   * - West
     - 28
     - full height
     - 0.78 µm to 59.15 µm
     - M4
   * - East
     - none
     -
     -
     -

As in the release, the pin placer sets most request pins at the minimum
spacing of 0.096 µm, two M5 tracks. The trial top (``make
dmu_compact-run-views-trial``, on ``views/dmu_compact``) routes a net to each of
the 437 signal pins with no violation.

Supply straps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The rails, the M8 straps and the straps over the macros are as in `Power grid
and IR drop`_. The macros' via stacks have two cuts at every level, as in the
grade (see `IR drop`_). Only the M9 straps over the rows are placed
differently.

At release 1.1's regular pitch a 6.1 µm segment beside an outer macro is
crossed by one rail only. Beside lane 0 the ground strap at 2.7 µm falls in the
segment, but the power strap at 8.1 µm falls in the macro's halo, and the power
rails of the 104 rows beside the macro would have no feed. The derivative's M9
straps therefore alternate between ground and power from west to east, at
least 4.1 µm and at most 5.4 µm apart, so that the straps of each rail are at
most 10.8 µm apart. The grid script ``flow/compact/grid.tcl`` places them from
the row segments beside the macros. Each segment holds two neighbouring
straps, one of each rail, with at least 0.1 µm between a strap's edge and the
segment's end, and the straps in between are spread within those spacings.
The grid has 41 straps, 21 of them on ``VSS`` and 20 on ``VDD``. The west
segment has ground at 0.92 µm and power at 5.18 µm, and the east segment power
at 196.94 µm and ground at 201.20 µm. Over the macros the straps end at the
macros' south halo.

Two limits of the grid generator shaped this. It drops the second of two straps
that lie too close together. In run 13 it dropped them 2.7 µm apart, and it
keeps pairs 3.8 µm or more apart but not 3.5 µm or 3.6 µm, so the spacing is
at least 4.1 µm. It centres a strap on its offset but refuses one whose offset
plus width passes the core's east edge, so the easternmost strap of a rail is
made as the second of a pair with the rail's strap before it.

The standard cells draw the same current as in release 1.1, but over shorter
rows. The macros and halos remove the same 12,269 µm of rows, which leaves 222
x 202.122 - 12,269 = 32,602 µm against 40,958 µm. The current for each
micrometre of followpin rises by 26%, and the accumulator rows' part of the
estimate in `Power grid and IR drop`_ from 3.2 mV to about 4.0 mV, since the
straps of each rail are still at most 10.8 µm apart. The SRAMs' part, with two
cuts in every level of their stacks, is about 8 mV, as in the grade. Neither
reaches the 12.6 mV limit. Sign-off on run 15 measured 1.39%
(9.75 mV) on ``VDD`` and 9.04 mV on ``VSS``, at
85.75 mW of workload power (``runs/14_compact.rst``).

Spare cells
~~~~~~~~~~~

The spare cells let a change of ECO 1's size, 15 flops and about 40 gates, be
made in the metal layers alone. ``flow/spares.tcl`` adds them right after the
first global placement, before the scan stitch, in 25 groups of 437 cells in
all. They take 72.2 µm², 1.25% of the placed cell area and 0.6% of the core.
Every group in a lane or in the centre column holds the cells below, all LVT
(``_ASAP7_75t_L``). Its 18 cells take 10.9 µm of row in three rows around the
group's place and 2.95 µm².

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Cell
     - Count
     - Inputs
   * - ``INVx1``
     - 2
     - tied
   * - ``BUFx2``
     - 2
     - tied
   * - ``NAND2x1``
     - 2
     - tied
   * - ``NOR2x1``
     - 2
     - tied
   * - ``AOI22x1``
     - 1
     - tied
   * - ``OAI22x1``
     - 1
     - tied
   * - ``XOR2x1``
     - 1
     - tied
   * - ``AO22x1``
     - 1
     - tied. It stands in for a 2:1 multiplexer, which the library lacks.
   * - ``ICGx1``
     - 1
     - all three tied
   * - ``SDFHx1``
     - 4
     - ``D`` tied, ``CLK`` on ``clk``, ``SE`` on ``scan_en``, ``SI`` from the
       scan stitch
   * - ``TIELOx1``
     - 1
     - none. It drives the group's tie net.

The gates, the clock gate, the tie cell and the tie net are ``dont_touch``, so
no repair step removes or resizes them. The flops are not, because the scan
stitch, the tree builder and the scan reorder must connect them. A cell is
named after its group, cell and index, such as
``spare_lane2_under_east_NAND2x1_1``, and the group's tie cell and tie net are
``spare_lane2_under_east_tie`` and ``spare_lane2_under_east_tie_lo``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Place
   * - ``spare_lane<N>_under_west``
     - a quarter of the lane's width from its west edge, halfway down the
       rows below the macros (y 15.96 µm)
   * - ``spare_lane<N>_under_east``
     - three quarters of the lane's width from its west edge, y 15.96 µm
   * - ``spare_lane<N>_beside_low``
     - the middle of the row segment beside the low macro, halfway up the
       macros (y 45.92 µm)
   * - ``spare_lane<N>_beside_high``
     - the middle of the row segment beside the high macro, y 45.92 µm
   * - ``spare_centre_0`` to ``spare_centre_3``
     - on the centre column's centre line (x 83.53 µm) at y 7.49, 22.48,
       37.46 and 52.45 µm
   * - ``spare_ring``
     - four ``SDFHx1`` on ``ring_clk`` and a tie cell, at the mean place of
       the ring's registers (26.6 µm, 5.3 µm), near the ring pins

Each lane and the centre column thus hold four groups with 16 spare flops and
52 spare gates, 12 logic gates and a clock gate in each group, against ECO 1's
15 flops and about 40 gates. The ring group's four flops compare with ECO 1's
three ring flops. The floorplan check finds every row point of each lane within
18.3 µm of a group of its own lane, and every point of the centre column within
15.8 µm, against its bar of 20 µm. With lane 2's ``under_east`` group taken out
(``tests/cases/removed_spares.tcl``), lane 2's farthest point is 31.0 µm away
and the check fails. This is also one of the derivative's sign-off faults.

The spare flops hang on the ``clk`` tree as free-running sinks, and the ring
spares on ``ring_clk``. They are stitched into the chains by location with the
other flops and reordered along the clock tree's leaves as `Test`_ describes,
twelve to each ``clk`` chain and four to the ring chain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Scan
     - Release 1.1
     - Compact derivative
   * - Flops
     - 7,915
     - 8,015
   * - ``clk`` chains (chains 0 to 7)
     - four of 970, four of 971
     - four of 982, four of 983
   * - Ring chain (chain 8)
     - 147
     - 151, 147 and 4 spares
   * - Off the chains
     - the four synchronizer flops
     - the four synchronizer flops

A metal-only fix that needs a flop reconnects a spare flop's ``D`` and output,
and the flop stays on its chain, so the block keeps full scan without a chain
edit. A register with its own enable takes the group's spare clock gate.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

The flow is the release's with three scripts of the derivative's own. The grid
is made by ``flow/compact/grid.tcl``. The anchors and the first global
placement are made by ``flow/compact/global_place.tcl``, which then runs
``flow/spares.tcl``. The settings file ``flow/dmu_compact.tcl`` is read after
``flow/settings.tcl``. The floorplan script is the release's
``flow/floorplan.tcl`` with the derivative's ``core_sites`` and ``lane_width``.
Synthesis, the hold margin (10 ps), the detailed-route entry bound (-22 ps),
the Vt settings and the clock tree settings are the release's.

.. list-table::
   :header-rows: 1
   :widths: 24 20 24 32

   * - Setting
     - Release
     - Derivative
     - Reason
   * - ``core_sites``
     - 4,440
     - 3,743
     - the widest outline at 63% (`Width of the outline`_)
   * - ``lane_width``
     - 44.01 µm
     - 35.0 µm
     - the widest lane that the request pins allow (`Lane width`_)
   * - ``macro_stack_excluded_vias``
     - none
     - ``M6_M5``
     - two cuts at every level of the macros' stacks, as in the grade
   * - M9 straps over the rows
     - every 10.8 µm for each rail at an offset of 2.7 µm
     - from the row segments, ``strap_max_spacing`` 10.8 µm,
       ``strap_min_spacing`` 4.1 µm, ``strap_edge_clearance`` 0.1 µm
     - a strap of each rail in every segment beside the macros
   * - ``place_density``
     - 0.62
     - 0.72
     - the cells fill 63% of the core at the start and about 57% of the free
       rows before repair, and the placer reported a minimum feasible density
       of about 0.57
   * - ``accumulator_rows_per_bit``
     - one row
     - 2
     - 31 flops do not fit in a row of a 35 µm lane
   * - ``spare_group_cells``, ``spare_ring_flops``, ``spare_tie_cell``
     - no spare cells
     - the group above, 4 ring flops, ``TIELOx1_ASAP7_75t_L``
     - metal-only changes (`Spare cells`_)
   * - Floorplan check targets
     - utilization 52% to 54%, 4:1
     - utilization 63.0% to 65.0%, area at most 12,130 µm², spare reach
       20 µm, at least 15 spare flops and 40 spare gates in each lane and in
       the centre column
     - the derivative's limits

Placed and routed result
~~~~~~~~~~~~~~~~~~~~~~~~

The placed density of each column, measured with ``make
dmu_compact-run-lane-cells`` on run 15's final layout, is set against the
arithmetic of `Lane width`_ and against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Column
     - Arithmetic at 35 µm
     - Placed, run 15
     - Release 1.1, placed
   * - Lane 0
     - 65.1%
     - 61.1%
     - 42.1%
   * - Lane 1
     - 64.8%
     - 68.2%
     - 59.6%
   * - Centre column
     - 63.1%
     - 72.9%
     - 56.4%
   * - Lane 2
     - 66.2%
     - 75.1%
     - 65.6%
   * - Lane 3
     - 66.0%
     - 63.3%
     - 53.7%
   * - Lane 4
     - 65.7%
     - 52.7%
     - 35.5%

As in the release, the placer packs the shared logic into the inner lanes and
the centre column. The inner columns therefore run up to about 10 points over
the arithmetic's 65%, and the outer lanes under it. In run 15 the first global
routes overflowed 501 tracks on 367 gcell edges, and none were left after the
router's extra passes. The tightest area, at 109% of what detailed routing can
fill, lies at x 68 µm to 71 µm and y 23 µm to 25 µm, on the boundary of lane 1
and the centre column under the macros, and 0.7% of the die is above 100%.
Detailed routing ended with no violations.

Synthesis maps 31,540 cells, and the placed and routed block has 36,370, of
which 437 are spares, against release 1.1's 36,142. About 1.3% of the cells
are SLVT. Repair after the clock tree added 1,201 hold buffers and global
routing 452 more, against 1,883 in all for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Compact derivative, run 15
   * - Setup slack at SS
     - +181.8 ps
     - +126.1 ps
   * - Hold slack at FF and SS
     - +9.7 ps and +30.6 ps
     - +10.3 ps and +30.8 ps
   * - Accumulate loop, worst lane, setup at SS and hold at FF
     - +524.1 ps and +18.6 ps
     - +525.5 ps and +22.3 ps
   * - Workload power at the typical corner
     - 85.7 mW
     - 85.75 mW
   * - Static IR drop, worse rail
     - 1.65% (11.5 mV)
     - 1.39% (9.75 mV)

Timing, power and drop come from sign-off and the loop report on run 15
(``runs/14_compact.rst``). The figures that rest on the SRAMs' typical-only
view, the loop report's among them, are estimates.

Metal-only ECO 2
----------------

ECO 2 makes two late changes to the compact derivative in the metal and via
layers alone, with the spare cells that it carries. The derivative's base
layers are taken as taped out, so every cell, fill included, keeps its master
and its place, and only the masks that the change routes on are new. The level
is ``dmu_compact_eco2`` and is release 1.4. Its ports, pins, clocks, limits and
views are the derivative's, and its sign-off configuration
``signoff/dmu_compact_eco2.toml`` includes the derivative's limits unchanged.

The function changes are those of `Configuration ring`_ as the interface
states them for release 1.4:

- Change A. The job counter counts products only, that is result transfers
  with ``res_exception`` low. With the exception counter unchanged, the two
  counts add up to the results delivered. ECO 1's lane register already loads
  on products only.
- Change B. A ``ring_update`` whose ring bits 4:0 are all zero leaves the
  enable register as it is. With no lane enabled the unit would accept no
  request, and the load-store unit's next decimal multiply would wait with no
  timeout. Every other update, ``ring_rst_n``, capture and shift act as before.

The RTL and bench changes are the patches ``eco/eco2/rtl.patch`` and
``eco/eco2/tb.patch``. ``make dmu_compact_eco2-src`` applies ECO 1's patches
and then these to a copy under ``build/dmu_compact_eco2/src``. They sit in a
folder of their own, which the ``eco/*.patch`` list of ECO 1, the grade and
the derivative does not reach, so releases 1.1 to 1.3 keep their sources. The
copy is synthesized only for sign-off's equivalence proof. The layout is the
derivative's routed database changed by three stages of ``flow/eco2``.

.. figure:: images/eco2_spares.png
   :width: 84%

   The seven spares used (red) over the derivative's cells, with the spares
   left (green).

Netlist edits
~~~~~~~~~~~~~

The edit stage finds both places in the derivative's netlist by query. The job
counter's clock gate ``u_counters.u_jobs_gate.u_cell`` takes its enable from a
``NAND2x1`` (``_43049_`` in release 1.3's netlist) of ``delivered_seen``'s
``QN`` and the synchronized core reset, which gives ``delivered_seen | reset``.
Its ``delivered_seen`` input moves to a spare ``NAND2`` of ``delivered_seen``
(through a spare inverter) and ``exception_seen``'s ``QN``. The enable becomes
``(delivered_seen & ~exception_seen) | reset``.

The five enable flops ``u_ring.lane_enable[4:0]`` share one select, an
``AO21x1`` (``_55615_``) whose AND term is the buffered ``ring_update`` and the
inverted ``ring_capture``, ORed with the inverted ring reset. The select goes
high for an update without a capture, and for the ring reset. The change puts
an AND with "any of ring bits 4:0" into that term. The OR is built from the
ring flops' ``QN`` outputs as two ``NAND2`` of bit pairs, a ``NOR2`` of those,
and a ``NAND2`` of the result with bit 4's ``QN``. The AND goes onto the
capture leg of the term, because the ``ring_update`` net runs up to M5, and
moving one of its loads would reroute it there and change two more masks.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Spare
     - Function
     - Inputs and output
   * - ``spare_lane1_under_west_INVx1_0``
     - A
     - ``delivered_seen``'s ``QN`` to ``eco2_delivered``
   * - ``spare_lane1_under_west_NAND2x1_0``
     - A
     - ``eco2_delivered`` and ``exception_seen``'s ``QN`` to
       ``eco2_product_n``, which takes over the gate NAND2's ``A``
   * - ``spare_lane0_under_east_NAND2x1_0``
     - B
     - ring bits 0 and 1 (``QN``) to ``eco2_enables_1_0``
   * - ``spare_lane0_under_east_NAND2x1_1``
     - B
     - ring bits 2 and 3 (``QN``) to ``eco2_enables_3_2``
   * - ``spare_lane0_under_east_NOR2x1_0``
     - B
     - the two pairs to ``eco2_enables_3_0_clear``, high when bits 3:0 are
       all zero
   * - ``spare_lane0_under_east_OAI22x1_0``
     - B
     - ``A1`` from the NOR2 and ``B1`` from bit 4's ``QN``, with ``A2`` and
       ``B2`` left on the tie net, so it is a NAND2, to ``eco2_enables_any``
   * - ``spare_lane0_under_east_AO22x1_0``
     - B
     - ``A1`` from the inverted capture and ``A2`` from ``eco2_enables_any``,
       with ``B1`` and ``B2`` left on the tie net, so it is an AND2, to
       ``eco2_update_any``, which takes over the select's ``A2``

The plan named a third ``NAND2`` for the OR. Lane 0's eastern group holds two,
and the next one, in the western group 17 µm away, would have added two legs of
that length. The group's ``OAI22`` with one input of each pair tied low is the
same NAND2, so all five gates of change B come from one group, 10 µm to 15 µm
from the ring flops and from the select. Change A takes the western group of
lane 1, 13 µm above the counter flops.

The committed list ``flow/eco2/spares_used.tcl`` names each spare with its
function. The edit stage reads it, lifts ``dont_touch`` from those seven cells
and their two tie nets and from nothing else, and stops if a listed cell is
not an unused spare gate. The floorplan check reads the same list. Listed
cells are exempt from its tie rule and left out of each column's spare counts
and of its groups' places for the reach, while the contents rule still counts
every group's masters. Without the list the check fails on the 13 inputs that
the change takes off the tie nets, and with one cell left off
(``tests/cases/unlisted_spare.tcl``) it fails on that cell's input.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Column
     - Spares left
     - Farthest row point from a group
   * - Lane 0
     - 16 flops, 47 gates (the eastern group under the macros: 4 flops, 8
       gates)
     - 18.4 µm
   * - Lane 1
     - 16 flops, 50 gates (the western group under the macros: 4 flops, 11
       gates)
     - 18.3 µm
   * - Lanes 2 to 4, centre column
     - 16 flops, 52 gates each
     - 18.3 µm, 15.8 µm in the centre column

Every column still holds more than a change of ECO 1's size, 15 flops and about
40 gates, within the 20 µm bar.

Routing and masks
~~~~~~~~~~~~~~~~~

The change touches 17 nets: the seven spare outputs' new nets, the five ring
bits' ``QN`` nets and ``exception_seen``'s, which gain a load,
``delivered_seen``'s and the inverted capture net, which each swap one load
for another, and the two groups' tie nets, which lose the inputs that the
spares take over. The router mends a violation by ripping up and moving
neighbouring wires, which would change masks that the ECO keeps. So the route
stage holds every other routed net, 38,013 of them, as special wiring with its
own shapes, which the router only avoids. It sets each held net's wire aside
and puts it back unchanged afterwards. The 17 nets are routed whole on M2 to
M4.

M1, V1 and M2 change at every moved pin, since a pin is reached through
``VIA12``, whose lower enclosure is an M1 shape. Five of the ten existing nets
already ran on M4 (``exception_seen``'s and ``delivered_seen``'s outputs, ring
bits 3 and 4 and the inverted capture), so rerouting them changes M4 and V3
whatever layers the new wires take, and M4 costs no further mask. The ring
update net runs on M5, which is why change B does not move its load. The masks
that change are therefore M1, V1, M2, V2, M3, V3 and M4, seven in all.
Sign-off's ``frozen`` check holds V4, M5, V5, M6, V6 and M7, and the supply
layers V7, M8, V8 and M9, unchanged. Trimming the old wires of the nets that
only gain a load, instead of rerouting them whole, could keep M4 and V3, and
was not tried.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Nets
     - Count
     - Routed before
     - Routed after
   * - Ring bits 4:0, ``QN``
     - 5
     - 15.3 µm
     - 88.2 µm
   * - ``exception_seen`` and ``delivered_seen``, ``QN``
     - 2
     - 17.6 µm
     - 44.6 µm
   * - Inverted ``ring_capture``
     - 1
     - 19.4 µm
     - 31.9 µm
   * - Tie nets of the two groups
     - 2
     - 16.5 µm
     - 14.2 µm
   * - New nets of the spare outputs
     - 7
     -
     - 37.7 µm

The legs of change A from the counter flops at about (46 µm, 3 µm) up to the
group at y 16 µm and back down to the gate's NAND2 add about 34 µm of wire and
two gates to the enable's path. The router left no violation and no antenna
violation. ``make dmu_compact_eco2`` rebuilds the ECO from the committed files,
and ``scripts/eco_layers.py`` writes the nets and their layers before and after
to ``build/dmu_compact_eco2/reports/layers.txt``.

Timing and drop
~~~~~~~~~~~~~~~

Change A adds two gates and about 34 µm of wire to one leg of the job
counter's gate enable in the ``clk`` domain. Setup from the counter flops to
the enable went from +838.6 ps to +758.4 ps at SS, while the enable's worst
path, from the reset synchronizer, stayed at +615.9 ps (+617.8 ps before).
Change B adds five gates to the enable flops' select on the 10 ns ring clock,
and the worst setup there went from +5,725.6 ps to +5,661.4 ps at SS. Every
changed path only got longer, so hold improved or stayed: the enable's hold at
FF went from +68.0 ps to +100.1 ps and the enable flops' from +32.5 ps to
+33.2 ps. The block's own figures are the derivative's: +126.1 ps setup at SS,
+10.3 ps hold at FF, 85.75 mW and 9.75 mV of drop on ``VDD``. The endpoint
figures come from ``make dmu_compact_eco2-endpoints`` and the others from
sign-off on run 17 (``runs/15_eco2.rst``).

Low-power derivative
--------------------

The low-power derivative, ``dmu_low_power``, is release 1.4's function in
release 1.4's slot with the register files' clocks gated by their port
enables. Ports, pin places and order, outline, clocks, budgets and limits are
release 1.4's, so a top can take it in place of release 1.4 without any change
to its netlist or floorplan. The level is release 1.5. Its sign-off
configuration ``signoff/dmu_low_power.toml`` includes the derivative's limits
and adds a goal of at most 72.9 mW on the workload, 15% below release 1.4's
85.75 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.4 draws 85.75 mW on the workload at the typical corner. The ten
register files take 74.81 mW of it: the specification's 2.5 mW each (25 mW),
their leakage (1.29 mW) and the internal power of their clock pins (48.46 mW).
The register file's view charges 1.345 pJ on every rising and every falling
edge of ``rclk`` and of ``wclk``, 2.42 mW a pin at 900 MHz, whether the port
acts or not. Both pins ran on the free ``clk``, so that 48.4 mW was drawn at
idle too. The standard cells take the other 10.9 mW, of which leakage is about
0.05 mW at the typical corner, so a change of threshold voltage would gain
nothing.

A lane writes nine words in each frame of 16 cycles and reads one for each
nonzero multiplier digit, about 13.5 of 15 with the workload's uniform digits.
With each pin clocked only when its port acts, the pins would draw about
48.4 x (9 + 13.5) / 32 = 34 mW at full rate, and the block about 71.5 mW with
the gates' own power. At idle the pins stop, and the block would draw the
25 mW allowance, the macros' 1.3 mW of leakage, the clock tree and the few
free registers, about 28 mW.

Clock gating of the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is one patch, ``power/rtl.patch``, applied to ``dmu_table`` after
ECO 1's and ECO 2's. ``make dmu_low_power-src`` applies the three to a copy
under ``build/dmu_low_power/src``. The folder ``power/`` is out of reach of the
``eco/*.patch`` list and of ``eco/eco2``, so releases 1.1 to 1.4 keep their
sources. The bench is release 1.4's, unchanged.

Each macro gets two ``dmu_clock_gate`` instances, four a lane and 20 in all.
``wclk`` is gated by the write enable and ``rclk`` by the read enable, the same
signals that drive ``wen_in`` and ``ren_in`` in the same cycle, and the test
enable is ``scan_en`` as on every other gate. The gate's latch opens while
``clk`` is low, so an edge reaches the pin exactly when the port acts on it,
which is when the macro acted before. A write needs its edge and gets it. The
read port's data holds while ``ren_in`` is low, so the read register, which
loads on its own gate, sees the same data in every cycle as on the free clock.
Nothing else changes, and the function at the ports is release 1.4's cycle for
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Gate
     - Enable
     - Source of the enable
   * - ``u_low_write_gate``, ``u_high_write_gate``
     - ``write_enable``
     - the lane's build state (``building``), from registers
   * - ``u_low_read_gate``, ``u_high_read_gate``
     - ``read_enable``
     - ``issue & (digit != 0)``, about ten gates through the slot and digit
       multiplexers and the stall logic

Two planted faults in ``power/faults`` break one gating rule each: the read
gates enabled by the read enable of the cycle before
(``read_gate_late.patch``), and the low macro's write gate enabled by the read
enable (``write_gate_on_read.patch``). Each patch adds a file to ``power/``,
which the level applies after ``rtl.patch``, and the unchanged bench must fail
on it. Both are sign-off faults of the level. Equivalence is proved between the
final netlist and the level's own patched RTL, with the macros compared at
their pins.

Macro clock step
~~~~~~~~~~~~~~~~

The release's clock-tree stage takes every register-file clock pin off ``clk``
before the tree is built, because the tree builder clocked the macros far
ahead of the registers, and afterwards hangs each macro's two pins on one
buffer beside them. On this level that would leave each gate driving nothing,
and pointing it at ``clk`` instead would put the 20 pins back on free buffers.
The level therefore runs a clock-tree stage of its own,
``flow/low_power/clock_tree.tcl``, which the others never run.
``flow/clock_tree.tcl`` is unchanged, and releases 1.0 to 1.4 keep their final
DEFs.

.. figure:: images/low_power_gates.png
   :width: 84%

   The 20 gates and their clock buffers (red) beside the register files' clock
   pins, over the cells of run 22.

Each pin stays on its gate. Before the tree is built, the stage takes each
gate's clock input off ``clk``, so the tree builder sees neither gate nor macro.
Afterwards each pin gets a clock buffer beside it, 4 µm out from the macro's
pin edge, and its gate moves 2.5 µm beyond the buffer. The gate is the fixed
``ICGx1``, which the flow never resizes. Driving the 25 fF pin alone it would
take about 149 ps with a 302 ps edge at SS, against the 320 ps slew limit and
the clock check's bound of 55.6 ps from the register mean. Behind the buffer
it drives about 1.4 fF.

Gate and buffer add about 68 ps at SS, while the levels of one branch of the
tree lie about 50 ps apart, so no level of the nearest branch brings the pin
onto the register mean. The stage therefore tries every net of the tree with a
pin within 60 µm of the gate and hangs the gate's clock input where the pin's
arrival at the fast corner lands closest to the registers' mean there, among
the nets that keep the slow corner within the clock check's bound. The fast
corner decides because the macros' input hold binds there (50 ps in the view
plus 8 ps of uncertainty). A tap's wire slows the net that it joins, so a
second pass takes each gate off in turn and searches again with the other 19
in place. With a reach of 100 µm, taps picked for the worse of the two corners
left the pins between -2.5 ps and +10.3 ps of the mean at FF, and the flow
added 364 hold buffers at the macro inputs, against 236 with the fast corner's
rule.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Setting (``flow/dmu_low_power.tcl``)
     - Value
     - Reason
   * - ``pin_reference_lef``
     - ``views/dmu_compact_eco2/dmu.lef``
     - the signal pins are copied from release 1.4's LEF, so the level's LEF
       equals it
   * - ``macro_clock_buffer``
     - ``BUFx12_ASAP7_75t_L``
     - the tree's own buffer; ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx16f``
       and ``BUFx24`` were 2 to 10 ps slower into the pin
   * - ``macro_clock_gate_offset``
     - 2.5 µm
     - the gate next to its buffer, in the row segment beside the macro
   * - ``macro_clock_tap_reach``
     - 60 µm
     - 255 hold buffers at the macro inputs and 2,000 in all; 100 µm gave 236
       and 2,193, and a first search of 30 µm for the slow corner alone left
       the pins up to 29 ps late and 782 at the macro inputs
   * - ``macro_clock_passes``
     - 2
     - each tap searched again with every other in place

Every other setting is the compact derivative's (`Settings that differ`_),
read from ``flow/dmu_compact.tcl``. The derivative's grid script now copies
the pins from ``pin_reference_lef`` when it is set, as the release's does for
the grade, and places them as before when it is not.

Results
~~~~~~~

The layout passed sign-off on run 22 (``runs/16_low_power.rst``), and the
figures below come from that run, ``make dmu_low_power-own-checks`` and ``make
dmu_low_power-hold-buffers`` on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Low-power derivative
   * - Power on the workload, typical corner
     - 85.75 mW
     - 66.69 mW
   * - Internal, switching, leakage
     - 55.07, 4.34, 1.34 mW
     - 36.05, 4.30, 1.34 mW
   * - Clock, sequential, combinational
     - 2.08, 4.94, 3.93 mW
     - 1.97, 4.94, 3.97 mW
   * - Macros, with the 25 mW allowance
     - 74.81 mW
     - 55.81 mW
   * - Ten register files' own power (internal, leakage)
     - 49.81 mW (48.46, 1.29)
     - 30.81 mW (29.47, 1.29)
   * - The 20 gates, the 20 clock buffers
     -
     - 0.03 mW, 0.20 mW
   * - Idle power (``make idle-power-compare``)
     - 76.22 mW
     - 27.45 mW
   * - Drop on the worse rail
     - 9.75 mV (1.39%)
     - 7.29 mV (1.04%)
   * - Setup at SS, register / output
     - +126.1 / +164.1 ps
     - +164.5 / +251.4 ps
   * - Setup at FF, register / output
     - +401.6 / +367.1 ps
     - +400.0 / +409.5 ps
   * - Hold at FF / SS
     - +10.3 / +31.0 ps
     - +9.9 / +26.5 ps
   * - Hold buffers, in all / at the macro inputs
     - 1,653 / 130
     - 2,000 / 255
   * - Cells placed, cell area, SLVT
     - 36,370, 5,777.6 µm², 1.3%
     - 36,804, 5,811.2 µm², 1.1%

The gated pins draw 29.47 mW of internal power against 48.46 mW, 61% of the
free-running figure, where the estimate took 70% (22.5 of 32 edges). The
workload does not keep every lane at full rate from its first to its last
cycle, so fewer edges pass. The block lands 4.8 mW under the estimate of
71.5 mW. At idle only the clock tree, the register clock pins that are not
gated and leakage remain besides the allowance, and the measured 27.45 mW
agrees with the estimate of about 28 mW. Of that, 25 mW is the flat allowance,
which sign-off adds to each register file whatever it does.

The hold buffers at the macro inputs rose from 130 to 255. The pins land
between -7.3 ps and +8.5 ps of the register mean at FF (-20.3 ps to +4.8 ps at
SS), within the spread of release 1.4's pins, but the worst inputs before hold
repair are the top bits of the write data and the write address, whose
launching registers (``sum``, ``build_slot``) arrive up to 5 ps ahead of the
mean at FF in this tree. The other 222 added hold buffers sit on paths between
lane registers and come with this layout's tree, whose skew at SS is 73.0 ps
against 68.2 ps in release 1.4.

Timing at the gates
~~~~~~~~~~~~~~~~~~~

The gates hang on the tree ahead of the registers, since gate and buffer
follow them, and their enables come from registers on the register tree, so
the check at each gate's enable has less time than a register path. ``make
dmu_low_power-run-gate-report`` times all 20 at both corners:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Worst enable setup
     - Worst enable hold
   * - SS
     - +163.1 ps (lane 0, low macro's read gate)
     - +177.7 ps
   * - FF
     - +582.3 ps
     - +88.0 ps

The read gates bind, through the read enable's cone, at about the block's
worst register path (+164.5 ps at SS in sign-off, on a counter path). The gate
report reads the layout's own extraction, whose wire capacitance is about 9.5%
above sign-off's, so its figures are slightly pessimistic. The gates' checks
carry the same 33 ps of setup uncertainty as every other path.

Memory test derivative
----------------------

The memory test derivative, ``dmu_memory_test``, is release 1.5's low-power
level with a built-in test of its ten register files. Scan reaches every flop
but none of the register files, so without it neither production test nor a
field diagnosis can find a bad bit cell, a bad decoder or a coupling between
cells. The controller starts the test and reads a fail flag for each register
file over the configuration ring, which grows from 72 to 84 bits. The level
keeps release 1.5's function, clocks, budgets, slot, pins and gated register
file clocks, so a top can take it in release 1.5's place with a longer ring.
It is release 1.6, and its sign-off configuration
``signoff/dmu_memory_test.toml`` includes the low-power level's limits and a
goal of at most 2,048 ``clk`` cycles for the test. The interface document
gives the ring's fields and the test as seen at the ports (section "Memory
test level").

The RTL change is one patch, ``memory_test/rtl.patch``, applied after ECO 1's,
ECO 2's and the low-power patch to a copy under
``build/dmu_memory_test/src``. The folder ``memory_test/`` is out of reach of
``eco/*.patch``, ``eco/eco2`` and ``power/``, so releases 1.0 to 1.5 keep their
sources.

Sequencer
~~~~~~~~~

One sequencer, ``dmu_test_sequencer``, sits in the centre column beside the
counters. It detects the rising edge of the synchronized test request, holds
``req_ready`` low through the credit logic, waits for the drain, runs the march
and keeps the done flag and the ten fail flags, which join the counters in the
holding register. Its states are idle, drain, run and a four-cycle tail that
lets the last read's comparison land.

The drain waits until every order-queue credit has come back and the output
register is empty. A credit is taken when a request is accepted and comes back
one edge after its result enters the output register, so the wait also covers a
request accepted at the start's own edge, which is still in the request,
unpack or dispatch register when the lanes look empty (review row M1). The
drain therefore reads the credit count, the request register's valid bit and
the output register's valid bit, and nothing in the lanes.

In run, the sequencer issues one operation a cycle from three counters: the
background, the march element and the word, with a phase bit for the elements
that read and then write each word. March C- takes 10 operations a word, 640
for each background and 1,280 in all.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Element
     - Order
     - Operations
     - Value written or expected
   * - 0
     - up
     - w
     - write 0
   * - 1
     - up
     - r, w
     - read 0, write 1
   * - 2
     - up
     - r, w
     - read 1, write 0
   * - 3
     - down
     - r, w
     - read 0, write 1
   * - 4
     - down
     - r, w
     - read 1, write 0
   * - 5
     - up
     - r
     - read 0

A value v is the word with every bit v in the first background, and with bit i
equal to v XOR (i mod 2) in the second, so the second background writes
64'hAAAA_AAAA_AAAA_AAAA for 0 and 64'h5555_5555_5555_5555 for 1. With one
operation a cycle the two ports never address one word in one cycle, and a
word written in the last operation of an element is read one cycle later at
the earliest.

Lane stage and comparison
~~~~~~~~~~~~~~~~~~~~~~~~~

The wire from the sequencer to lanes 0 and 4 is about 100 µm, so each lane
registers the operation in a stage of its own, ``dmu_test_lane``, beside
its table. From the stage the test takes over, in front of ``dmu_table``, both
enables, both addresses, the write data and the read registers' ``load`` and
``load_zero``. The register files' clock gates stay enabled by exactly the
signals that drive ``wen_in`` and ``ren_in``, which are now the selected ones.

The write data is selected at the table's input, 128 multiplexers a lane. The
dispatch bus and the lane's 1x register carry only 124 bits, because digit 31
of a multiplicand is always zero, so they could never write a one into bits
63:60 of a high register file (review row M3). ``load_zero`` is taken over
because it comes from the idle reader's digit, which after a drain is a digit
of an old job and is zero one time in ten, and would load zeros on a test read
(review row M4).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Operation issued by the sequencer at edge t
   * - t
     - sequencer registers hold the operation
   * - t + 1
     - the lane stage holds it and drives the register files' inputs
   * - t + 2
     - the register file writes, or reads into its output
   * - t + 3
     - the read registers load the word, with ``load`` forced high and
       ``load_zero`` low
   * - t + 4
     - the comparison sets the sticky fail flag of a half that differs
   * - t + 5
     - after the last operation, the sequencer copies the ten flags and sets
       done

The last of the 1,280 operations is held at D + 1,279, so the flags are copied
at D + 1,284. The expected half depends on the value and the background alone,
so each half's comparison is four reductions, AND and NOR over its even bits
and over its odd bits, and a selection by those two bits, rather than a 64-bit
comparator. Each lane keeps two fail flags, cleared in the first cycle of the
run.

In functional mode the sequencer and the lane stages sit behind clock gates
that open only while a test runs or during ``rst_n``. The synchronizer, the
edge detector and the done flag run on the free clock, four flops in all.
Every new flop is a scan flop on the existing chains, the test request
register on the ring chain. The new crossings are the test request, through a
two-flop synchronizer like an enable bit, and the done flag and fail flags,
held stable through the counters' four-phase handshake.

Cost and timing
~~~~~~~~~~~~~~~

The plan counted about 150 cells for the sequencer and, a lane, about 14
address and enable multiplexers, 20 flops of stage, 100 cells of comparison
and the 128 write data multiplexers: about 1,500 cells, 4% of release 1.5's
36,804 placed cells and about 250 µm². The placed density in the fixed outline
rises from about 67% to about 69%, and lane 2 was already placed at 75%, so
the lane density at global route decides.

Every path is single-cycle and no timing exception is added. The selection
adds one level in front of every register file input. The read enable
``issue & (digit != 0)`` drives both the register files' ``ren_in`` and the
read gates' enables, whose setup was +163.1 ps at SS in release 1.5, so the
gate report is the check to watch. The comparison runs from the read registers
to the lane's flags within one lane, and the flags reach the sequencer's
result register in a cycle of their own.

Verification
~~~~~~~~~~~~

The bench is release 1.5's with the level's bench patch,
``memory_test/tb.patch``, which lengthens the ring in the model and adds the
test's cases to the existing runs, since sign-off allows twelve. Faults reach
the register files without the bench naming the design's hierarchy. The level's
sign-off configuration names its own register-file model,
``memory_test/fakeregfile_64x64.sv``, which holds a package of fault settings
that the bench writes at run time. Each instance finds its own entry from its
instance path, in the RTL and in both netlists. With no fault set the model
takes exactly the path of ``models/fakeregfile_64x64.sv``, which releases 1.0
to 1.5 keep using. The faults are stuck-at 0 and 1, a bit that cannot rise or
cannot fall, write and read decoder faults that reach another word instead of
or as well as the one addressed, coupling between two words, and a short
between neighbouring bits, and several files can be faulted at once. Every
case is run by sign-off's bench, on the RTL and on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Memory test cases
   * - ``operands,update_bits,memory_idle``
     - test at idle, test with one request waiting (the figure), test in
       mid-traffic, result port stalled in the drain, bit 72 with the enables
       all zero, lanes disabled, capture and update at one edge
   * - ``backpressure_f1,product_count,memory_resets``
     - ``rst_n`` in the march and in the drain, ``ring_rst_n`` in mid-test,
       a request already high at the release, a request that falls or falls
       and rises in mid-test, an access in the first cycle after each reset
   * - ``lanes_f3,memory_review``
     - review cases M1 to M4
   * - ``ring_reset_f7,zero_update_reset,memory_faults``
     - each fault class in low and high files of all five lanes, five files
       at once, faults in unused words under traffic
   * - ``random,memory_random``
     - eight tests among random traffic, enables and resets

Five planted faults in ``memory_test/faults`` each break one rule: the drain
leaves out the request register, done is not cleared while the request is
low, the test leaves ``load_zero`` to the reader, the test ends after the
first background, and review case r2's fault again, which the level's patch
would otherwise not take, since it rewrites the lines of the table's loads.
Each patch adds a file to ``memory_test/``, which the level applies after its
own patches, and each is a sign-off fault. The four-state check of the level
(``memory_test/xcheck_tb.sv``, run by ``make dmu_memory_test-run-xcheck``)
runs a test from reset and requires every control output and ring bits 83:72
to be known.

Layout
~~~~~~

The level is laid out from the low-power level's floorplan, grid, spares, pins
and settings, read from ``flow/dmu_low_power.tcl``, with its macro-clock step.
One setting differs.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Setting (``flow/dmu_memory_test.tcl``)
     - Value
     - Reason
   * - ``macro_clock_tap_aim``
     - ``launch``
     - each register file's clock pin is aimed at the fast-corner mean of the
       registers that launch into its port, where the low-power level aims at
       the mean of all registers. With the lane stages launching into every
       input, the release's aim left 470 hold buffers at the register-file
       inputs and 2,566 in all, and this aim 142 and 1,632 (runs 23 and 24)

Results
~~~~~~~

The layout passed sign-off on run 24 (``runs/17_memory_test.rst``), and the
figures below come from that run and ``make dmu_memory_test-own-checks`` on the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Memory test derivative
   * - Test length, one request in flight
     -
     - 1,318 cycles (goal 2,048)
   * - Power on the workload, typical corner
     - 66.69 mW
     - 66.21 mW
   * - Idle power (own check)
     - 27.45 mW
     - 27.44 mW
   * - Setup at SS, register / output
     - +164.5 / +251.4 ps
     - +152.6 / +259.3 ps
   * - Hold at FF / SS
     - +9.9 / +26.5 ps
     - +6.8 / +30.5 ps
   * - Gate enables, worst setup at SS
     - +163.1 ps
     - +207.0 ps
   * - Hold buffers, in all / at the register-file inputs
     - 2,000 / 255
     - 1,632 / 142
   * - Cells synthesized / placed, cell area
     - 31,612 / 36,804, 5,811.2 µm²
     - 32,467 / 37,241, 5,946.2 µm²
   * - Densest column at global route
     - 74.8% (lane 2)
     - 75.6% (lane 2)
   * - Drop on the worse rail
     - 7.29 mV
     - 7.32 mV

The level took 855 more cells in synthesis and 135 µm² more cell area, about
half of the plan's 1,500 cells and 250 µm². The cells were not traced back to
the plan's items. The read gates did not bind in this layout: their worst
enable setup is +207.0 ps, against +163.1 ps in release 1.5.
