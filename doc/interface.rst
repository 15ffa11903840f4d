=====================
dmu interface
=====================

The ``dmu`` block takes multiply requests on its north port and returns the
results, in the order the requests were accepted, on its south port. Both ports
run on ``clk`` with valid and ready handshakes. A serial configuration ring on
``ring_clk`` holds the lane enables and two result counters. This document
gives what is seen at the ports and in the ring, and it is the reference for
the testbench and the reference model. Products are checked bit for bit against
the reference model (``tb/dmu_model_pkg.sv``), which follows the format rules
below.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns period
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns period, asynchronous to ``clk``, running whenever
       ``clk`` runs
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ``ring_clk`` domain, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the unit can accept a request at the next rising edge
   * - ``req_multiplicand``
     - in
     - 128
     - ``clk``
     - packed multiplicand field, first byte in bits 127:120
   * - ``req_multiplicand_len``
     - in
     - 4
     - ``clk``
     - multiplicand length in bytes minus one (0 to 15)
   * - ``req_multiplier``
     - in
     - 64
     - ``clk``
     - packed multiplier field, first byte in bits 63:56
   * - ``req_multiplier_len``
     - in
     - 3
     - ``clk``
     - multiplier length in bytes minus one (0 to 7)
   * - ``req_tag``
     - in
     - 6
     - ``clk``
     - returned unchanged with the result
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result at the next rising edge
   * - ``res_product``
     - out
     - 192
     - ``clk``
     - packed product, 47 digits in bits 191:4 and the sign in bits 3:0
   * - ``res_zero``
     - out
     - 1
     - ``clk``
     - the product's magnitude is zero
   * - ``res_exception``
     - out
     - 1
     - ``clk``
     - the request had a data exception
   * - ``res_tag``
     - out
     - 6
     - ``clk``
     - the request's tag
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data into bit 71 of the ring register
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - bit 0 of the ring register
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the ring register one place toward ``ring_out``
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - load the enables and the counter snapshot, with its lane field, into
       the ring register
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - copy ring bits 4:0 into the enable register, unless they are all zero
       (from ECO 2)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk`` and 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

In functional operation the testbench holds ``scan_en`` and ``scan_in`` at 0.
``scan_out`` carries no functional meaning and is not checked. The RTL ties it
to 0, and the chains are stitched only in the netlist. The design is built with
``LANES`` = 5.

Operand format
--------------

A packed field holds two digits a byte, most significant digit first, and ends
with the sign in the low nibble of its last byte. A field of L+1 bytes, where L
is its length code, therefore carries 2L+1 digits. Each field is left-aligned
on its bus, and the bytes past its length are ignored, whatever they hold.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Field
     - Bus
     - Length code L
     - Bytes
     - Digits
   * - Multiplicand
     - ``req_multiplicand``
     - 0 to 15
     - L+1, at most 16
     - 2L+1, at most 31
   * - Multiplier
     - ``req_multiplier``
     - 0 to 7
     - L+1, at most 8
     - 2L+1, at most 15

On a bus of W bits, nibble n counted from the top (n = 0, 1, ...) lies in bits
``[W-1-4n : W-4-4n]``. Digit j of a field, the one of weight 10^j, is nibble
2L-j, and the sign is nibble 2L+1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Nibble value
     - In a digit position
     - In the sign position
   * - 0 to 9
     - the digit
     - data exception
   * - A, C, E, F
     - data exception
     - plus
   * - B, D
     - data exception
     - minus

A request has a data exception when either field holds an invalid nibble within
its length. A request without an exception gives its product in this form:

* ``res_product[4j+7 : 4j+4]`` is digit j of the product, for j = 0 to 46. The
  product of a 31-digit and a 15-digit number is below 10^46, so digit 46 is
  always 0.
* ``res_product[3:0]`` is C (1100) when the operand signs agree and D (1101)
  when they differ. This holds for a zero product too.
* ``res_zero`` is high when the product's magnitude is zero, and
  ``res_exception`` is low.

A request with a data exception gives ``res_product`` all zeros, ``res_zero``
low and ``res_exception`` high. ``res_tag`` always returns the request's
``req_tag``.

Examples
~~~~~~~~

Bytes past a field's length are shown as 0 unless the example is about them.
Values are in SystemVerilog hexadecimal.

+12345 times -67. The multiplicand has 5 digits (L = 2) and the multiplier is
written with 3 digits (L = 1), since a field always holds an odd number of
digits.

::

  req_multiplicand = 128'h12345C00_00000000_00000000_00000000   len 2
  req_multiplier   =  64'h067D0000_00000000                     len 1
  res_product      = 192'h00000000_00000000_00000000_00000000_00000000_0827115D
  res_zero = 0, res_exception = 0

+0 times -5 gives a negative zero.

::

  req_multiplicand = 128'h0C000000_00000000_00000000_00000000   len 0
  req_multiplier   =  64'h5D000000_00000000                     len 0
  res_product      = 192'h00000000_00000000_00000000_00000000_00000000_0000000D
  res_zero = 1, res_exception = 0

The largest operands, 31 nines times 15 nines, with F as a plus sign.

::

  req_multiplicand = 128'h99999999_99999999_99999999_9999999C   len 15
  req_multiplier   =  64'h99999999_9999999F                     len 7
  res_product      = 192'h09999999_99999998_99999999_99999999_00000000_0000001C
  res_zero = 0, res_exception = 0

Sign codes A and B give +7 times -3.

::

  req_multiplicand = 128'h7A000000_00000000_00000000_00000000   len 0
  req_multiplier   =  64'h3B000000_00000000                     len 0
  res_product      = 192'h00000000_00000000_00000000_00000000_00000000_0000021D

Bytes past the length are ignored, even when they are not valid digits.

::

  req_multiplicand = 128'h5F000000_00000000_00000000_00000000   len 0
  req_multiplier   =  64'h2CFFFFFF_FFFFFFFF                     len 0
  res_product      = 192'h00000000_00000000_00000000_00000000_00000000_0000010C

A digit position holding A is a data exception, and so is a sign of 5.

::

  req_multiplicand = 128'h1A3C0000_00000000_00000000_00000000   len 1
  req_multiplier   =  64'h9C000000_00000000                     len 0
  res_product      = 192'h0, res_zero = 0, res_exception = 1

  req_multiplicand = 128'h4C000000_00000000_00000000_00000000   len 0
  req_multiplier   =  64'h45000000_00000000                     len 0
  res_product      = 192'h0, res_zero = 0, res_exception = 1

Handshakes
----------

Both ports follow the same rule. A transfer happens on a rising edge of ``clk``
at which valid and ready are both high. Once the sender raises valid, it holds
valid and the whole payload unchanged until the transfer.

On the request port the testbench is the sender. ``req_ready`` comes from a
register, gated only by the reset synchronizer, and does not depend on
``req_valid`` in the same cycle. The payload is sampled only at the transfer edge, and the inputs
may hold anything while ``req_valid`` is low.

On the result port the unit is the sender. ``res_ready`` may be held low for
any number of cycles, and nothing is lost. The output register takes the next
result at the same edge at which the current one transfers, so results can
leave on consecutive edges.

Every accepted request gives exactly one result, and results leave in the order
the requests were accepted. A reset of the ``clk`` domain is the one case that
breaks this, because ``rst_n`` drops the requests in flight.

When requests wait
~~~~~~~~~~~~~~~~~~

``req_ready`` is high when the unit can take one more request. It is computed
one cycle ahead. The unit picks the lane for the next request at that point,
and a request is accepted only when all of these hold:

* Some enabled lane has a free job slot (a lane has four) and has not been
  given a job in the last 8 cycles (dispatches to one lane are at least 9
  cycles apart).
* The order queue, which has 32 entries, has a free entry for it.

It follows that no request is accepted while all lanes are disabled, and that
at most 33 requests are accepted and not yet delivered at any time (32 in the
order queue and one in the output register). A unit that is out of reset, has
at least one lane enabled and has nothing outstanding holds ``req_ready`` high.
A request with a data exception is given the picked lane like any other, so
the round robin moves past it, and the lane's slot and builder are given back
once unpack finds the exception. It takes an order queue entry and its place in
the result order like any other request.

Lanes are picked in round-robin order over the enabled lanes that can take a
job, starting past the lane of the last accepted request. With n lanes enabled,
``res_ready`` high and requests s or more cycles apart, where n x s is at least
32, every product therefore meets an idle lane and takes the latency without
contention. This holds, for example, for five lanes and a request every 7
cycles, or two lanes and one every 17 cycles.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is the number of rising ``clk`` edges from the edge that accepts a
request to the edge after which ``res_valid`` is high with its result. Without
contention, which means that nothing else is outstanding when the request is
accepted and that ``res_ready`` stays high, a product takes 31 edges and the
limit is 32. An exception result also stays within 32.

A lane finishes one multiply every 16 cycles. With n lanes enabled,
``res_ready`` high and a request with valid operands always offered, results
leave at one per 16/n cycles on average, which is one every 3.2 cycles with
five lanes.

The testbench prints three figures, which sign-off records as
``bench_block_interval_cycles`` (at most 3.2 with five lanes),
``bench_lane_interval_cycles`` (at most 16) and ``bench_max_latency_cycles``
(at most 32):

* ``FIGURE block_interval_cycles N`` comes from the workload run
  (``test=workload``), with every lane enabled. N is the mean spacing in
  cycles between transfers of products (results without an exception), taken
  over at least 100 products after the first 20.
* ``FIGURE lane_interval_cycles N`` comes from the same run. N is the block
  interval times the number of enabled lanes.
* ``FIGURE latency_cycles N`` comes from the run that sends isolated requests
  (``test=latency``). N is the largest latency seen.

Contended resources
-------------------

Where two requests can meet on one resource in the same cycle, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - What can meet
     - Outcome
   * - Lane job slot
     - a new job and the reads of the slot's previous job
     - A slot is given to a new job only after the last table read of its
       previous job has been sent to the macro. A table word is therefore never
       read and written in one cycle.
   * - Lane builder
     - two jobs for one lane
     - The second dispatch comes at least 9 cycles after the first, which keeps
       the first job's multiplicand until its multiples are built.
   * - Lane adder
     - a build pass of one job and the resolution of another
     - Resolution wins. The build pass moves to the next free cycle, and the
       job's nine table writes still end by the ninth edge after dispatch, so
       the latency does not change.
   * - Lane result register
     - the resolution of a job and a result still waiting to leave
     - The job enters resolution only when the result register is already
       empty, so a register emptied at an edge takes the next result one edge
       later. Until then the accumulator holds and the next job's reads wait.
       No result is overwritten.
   * - Output register
     - the collector's next result and the transfer of the current one
     - Both happen at the same edge.
   * - Order queue
     - a push at dispatch and a pop by the collector
     - Both take effect at the same edge, and the order between them is free. A
       full queue holds ``req_ready`` low.
   * - Ring register
     - ``ring_capture``, ``ring_update`` and ``ring_shift`` at one edge
     - Only the highest-priority operation acts, capture before update before
       shift.
   * - Lane enables
     - an enable change and a request whose lane is already picked
     - The request keeps its lane and completes there, even if that lane's
       enable falls before dispatch. The new enables steer only later requests.
   * - Counter holding register
     - a result transfer and the load of the holding register at one edge
     - The order is free. The counts and the lane field loaded are ones that
       the counters and the lane register held together at one edge.
   * - Snapshot register
     - a capture and a snapshot copy at one ``ring_clk`` edge
     - The capture takes the snapshot as it was before that edge.

Configuration ring
------------------

The ring register is 72 bits wide. Bit 0 drives ``ring_out`` and ``ring_in``
enters at bit 71.

.. list-table::
   :header-rows: 1
   :widths: 12 22 34 32

   * - Bits
     - Field
     - Loaded by a capture with
     - Reset value
   * - 4:0
     - lane enables
     - the enable register, bit i for lane i
     - 5'h1F, every lane enabled
   * - 7:5
     - lane of the last product (added by ECO 1), 0 in release 1.0
     - the snapshot of the lane register
     - 3'h7
   * - 39:8
     - job counter
     - the snapshot of the job counter
     - 0
   * - 71:40
     - exception counter
     - the snapshot of the exception counter
     - 0

Operations
~~~~~~~~~~

Each operation acts at a rising edge of ``ring_clk`` at which its input is
high. The control inputs should be raised one at a time. If several are high at
one edge, only the one of highest priority acts.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Input
     - Priority
     - Action
   * - ``ring_capture``
     - 1
     - loads the whole ring register from the enable register and the counter
       snapshot
   * - ``ring_update``
     - 2
     - copies ring bits 4:0 into the enable register. Bits 7:5 and the counter
       fields are read only and ignored here, and the ring register keeps its
       contents. From ECO 2 (release 1.4), an update whose bits 4:0 are all
       zero leaves the enable register as it is.
   * - ``ring_shift``
     - 3
     - moves bit i+1 into bit i for i = 0 to 70 and ``ring_in`` into bit 71
   * - none
     -
     - the ring register holds

``ring_out`` changes only just after a rising ``ring_clk`` edge. To read the
ring, the controller raises ``ring_capture`` for one edge and then
``ring_shift`` for 72 edges, sampling ``ring_out`` at each shift edge. The k-th
shift edge samples bit k-1, so the bits arrive least significant first. To
write the enables, the controller presents bit 0 of the new value on
``ring_in`` at the first of 72 shift edges and bit 71 at the last, and then
raises ``ring_update`` for one edge. A read and a write can use the same pass
of 72 shifts. For example, enabling lanes 0 and 2 alone takes 72 shifts with
5'h05 in the first five bits sent, bit 0 first, followed by one update. The
three bits sent next land in the lane field and are ignored by the update.

An update reaches the lane choice through a two-flop synchronizer on each bit.
Requests accepted after the fourth rising ``clk`` edge that follows the update
edge are placed by the new enables. A lane whose enable falls takes no new job
and finishes the ones it holds, and their results are delivered in order.

An update with all five enable bits at zero would leave no lane enabled, and
the unit would then accept no request. ECO 2 of release 1.4 drops such an
update: the enable register keeps its value, every lane that was enabled goes
on taking requests, and a later capture reads the old enables in bits 4:0. An
update with any enable bit set acts as above. In releases 1.0 to 1.3 an update
of all zeros clears every enable, and no request is accepted after the fourth
rising ``clk`` edge that follows the update edge, until a later update sets an
enable again.

Counters and the snapshot's age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The job counter counts the products, that is the result transfers on the
result port with ``res_exception`` low. The exception counter counts the
transfers with ``res_exception`` high, so the two counts add up to the results
delivered. This rule is ECO 2 of release 1.4. In releases 1.0 to 1.3 the job
counter counts every transfer, exception results included. Both counters are
32 bits, count a transfer at the ``clk`` edge
after it, wrap from 2^32-1 to 0 and are cleared by ``rst_n``. ``ring_rst_n``
does not touch them.

The counters reach the ring through a snapshot register, which is refreshed
continuously a few ``ring_clk`` periods behind the counters. A capture
therefore returns a pair of counts that is slightly old, but always consistent,
because both counts come from the same ``clk`` edge. With T standing for 16
``ring_clk`` periods, a captured pair is one that the two counters held
together at some rising ``clk`` edge in this window:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Capture at edge t
     - Window of the captured pair
   * - normally
     - from t - T to t
   * - while ``rst_n`` is asserted, and up to 24 ``ring_clk`` periods after its
       release
     - from T before the assertion of ``rst_n`` to t, or, when each ``rst_n``
       of a series is asserted within 24 ``ring_clk`` periods of the previous
       release, from T before the first assertion of the series
   * - up to T after the release of ``ring_rst_n``, and while the ``rst_n``
       row applies to an ``rst_n`` asserted within T after that release or to
       a later ``rst_n`` of its series
     - from T before the assertion of ``ring_rst_n`` to t, or both counts zero
       with the lane field 7

After ``rst_n`` the ``clk`` side does not load its holding register for 64
``clk`` cycles from the synchronized release (the second rising ``clk`` edge
after the pin rises), and the request then crosses two ``ring_clk`` flops
before the snapshot copies it. A capture at or before 64 ``clk`` periods plus
2 ``ring_clk`` periods after the synchronized release therefore still reads the
snapshot from before the first reset of such a series. The ``test=reset_f5``
run captures inside that time after six ``rst_n`` pulses and expects the
pre-reset counts, and from release 1.1 the pre-reset lane field with them.

Lane of the last product
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 adds this field in release 1.1. A lane register on ``clk`` holds the
number of the lane that produced the most recent product delivered on the
result port, that is the last transfer with ``res_exception`` low. It is
loaded at the ``clk`` edge after the transfer, the same edge at which the job
counter counts it. An exception result leaves the lane register as it was.
``rst_n`` sets the register to 7, which no lane has, and it holds 7 until the
first product after the release is counted. The register
does not depend on the counter values, so it keeps its lane when either
counter wraps.

The lane register travels with the two counters through the holding register
and the snapshot, so the three are always copied together, and a capture sees
the lane register only through the snapshot. A capture therefore returns a job
count, an exception count and a lane field that the unit held together at one
``clk`` edge in the window of the table above. At that edge the lane field was
the lane of the last product delivered between the last ``rst_n`` before the
edge and the edge itself, or 7 if there was none. The window rule is the
counts' own: a capture soon after ``rst_n`` can return the lane from before the
reset together with the counts from before it. Where several rows of the table
apply, because the resets overlap, the captured values may come from the window
of any of them. ``ring_rst_n`` sets the snapshot's lane field to 7 while it
clears the snapshot's counts, and leaves the lane register on ``clk`` alone.

For example, with lane 2 enabled alone and three products delivered after
``rst_n``, a capture made more than T after the edge that counts the third
product, and more than 24 ``ring_clk`` periods after the release of ``rst_n``,
reads 8'h44 in bits 7:0 (lane 2 in bits 7:5 and the enable 5'h04), 3 in the
job counter and 0 in the exception counter. If an exception result follows, a
capture made more than T after it is counted reads the same lane field with a
job count of 3 and an exception count of 1. A capture made earlier may still
read 3 and 0 with lane 2. In releases 1.0 to 1.3 the job counter counts the
exception result too, so the later capture reads a job count of 4.

Resets
------

Each reset is asserted asynchronously at its pin and released inside the unit
through a two-flop synchronizer on its clock. Each must be held for at least 8
cycles of its own clock, with that clock running. In simulation the testbench
changes a reset pin away from the rising edges of its clock. After power-up the
two resets are independent and can be asserted alone, together or overlapping.

At power-up both resets must be asserted. The lane enables belong to the ring
domain, so until ``ring_rst_n`` has acted they hold their power-up values and
``req_ready`` is unknown in a four-state simulation. ``rst_n`` must be held for at least 8 ``clk`` cycles after the first rising
``ring_clk`` edge at which ``ring_rst_n`` is asserted. Releasing ``rst_n`` no
earlier than ``ring_rst_n`` meets this. No output is judged before both resets
have acted, and both are asserted this way at the start of each run.

``rst_n`` alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - When
     - Seen at the ports
   * - Assertion
     - ``req_ready`` and ``res_valid`` fall right away, without a clock edge.
       No transfer happens at the first rising edge after ``rst_n`` falls or at
       any later edge while it is low.
   * - During the reset
     - All requests in flight and the result in the output register are dropped
       and never delivered. The order queue, the credits and both counters are
       cleared, and the lane register is set to 7. ``res_zero`` and ``res_exception`` are cleared and stay low
       until the first result after the release loads the output register. The ring
       keeps working, and the lane enables keep their values. The sender may
       drop ``req_valid`` or change the payload.
   * - Release
     - ``req_ready`` rises in the first cycle after the synchronized release,
       that is just after the second rising ``clk`` edge following the rise of
       ``rst_n``, provided a lane is enabled. A request held valid through the
       release is accepted at the third edge. ``res_valid`` stays low until the
       result of a request accepted after the release.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - When
     - Seen at the ports
   * - During the reset
     - From the first rising ``ring_clk`` edge with ``ring_rst_n`` low, the
       ring register holds its reset value (8'hFF in bits 7:0, 8'h1F in
       release 1.0, and zero above), so ``ring_out`` is 1. The enable
       register is set to all ones, the snapshot's counts to zero and its lane
       field to 7. ``ring_capture``, ``ring_update`` and ``ring_shift`` are
       ignored.
   * - ``clk`` side
     - Requests and results go on undisturbed, and the counters and the lane
       register keep counting and loading.
       Lanes that were disabled take requests accepted from the fourth rising
       ``clk`` edge after the enables were set.
   * - Release
     - The first ``ring_clk`` edge that acts on an operation is the third
       rising edge after ``ring_rst_n`` rises. An update at that edge copies
       the reset value, so all lanes stay enabled. A capture reads the enables
       as all ones, and its counts and lane field follow the window above.

Memory test level
-----------------

The memory test level, ``dmu_memory_test`` (release 1.6), is the low-power
level with a built-in test of its ten register files, which the ring starts and
reads. Its ports, pins and handshakes are those of every other level. With no
test requested it behaves as the low-power level at the ports, cycle for cycle,
except that its ring register is 84 bits long. Everything in this section
applies to that level alone.

Ring of the memory test level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 71:0 keep the meaning, reset values and update rules given above. Three
fields are added above them, and ``ring_in`` enters at bit 83. Bit 0 still
drives ``ring_out``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 30 14

   * - Bits
     - Field
     - Loaded by a capture with
     - An update
     - Reset value
   * - 72
     - test request
     - the test request register
     - copies the bit into the test request register
     - 0
   * - 73
     - test done
     - the snapshot of the done flag
     - ignores it
     - 0
   * - 83:74
     - test fail flags
     - the snapshot of the fail flags, bit 74 + 2i for lane i's low register
       file and bit 75 + 2i for its high one
     - ignores them
     - 0

A read or a write of the ring takes a capture or an update and 84 shifts, with
bit 0 sent or received first, as above. An update copies bit 72 into the test
request register whatever bits 4:0 hold, and ECO 2's rule still applies to the
enables alone: an update with bits 4:0 all zero sets or clears the test
request and leaves the enable register as it is. ``ring_rst_n`` clears the test
request register, and the snapshot's done flag and fail flags with the counts.

A top may chain macros of this level with older ones on one ring. A chain of N
macros of this level and M macros of release 1.5 or earlier is 84N + 72M bits
long. Each older macro's fields sit in its own 72 bits of the chain.

Running a test
~~~~~~~~~~~~~~

The test request and the done flag form a four-phase handshake. The controller
runs a test in these steps:

#. Write the ring with bit 72 set and the enables that it wants in bits 4:0.
#. Capture and read the ring until bit 73 reads 1.
#. Take the fail flags from bits 83:74 of that capture.
#. Write the ring with bit 72 clear.
#. Capture and read the ring until bit 73 reads 0, and only then ask for the
   next test.

A set fail flag means that at least one read of that register file returned a
word other than the one written. The flags and the done flag hold until the
next test starts or ``rst_n`` is asserted. Every job writes its table words
before it reads them, so the contents that the test leaves in the register
files do no harm.

The test request register crosses to ``clk`` through a two-flop synchronizer,
and a test starts at a rising edge of the synchronized request. A request set
at least one ``clk`` cycle before ``rst_n`` rises starts none, and one set
within that cycle may start a test. A rising edge while a test is running
starts none either. In the timing below the edges are rising ``clk`` edges,
counted from the ``ring_clk`` edge of the update that sets bit 72.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - What happens
   * - S
     - the start, the third edge after the update edge (the fourth when the
       update falls just ahead of a ``clk`` edge). ``req_ready`` is low from S
       on. A request can still be accepted at S, because ``req_ready`` was high
       in the cycle before it. The done flag and the fail flags are cleared.
   * - D
     - the edge after the first cycle, from S on, in which every accepted
       request has left through the result port. That is S + 1 when nothing is
       outstanding after S, and otherwise the edge after the one at which the
       last outstanding result transfers. A stalled result port delays D. The
       test takes the register files at D.
   * - E = D + 1,284
     - the end. The fail flags are loaded, and the done flag is set if the
       synchronized request is still high.
   * - E + 1
     - ``req_ready`` is high again if a lane is enabled, and requests are taken
       by the usual rules

``req_ready`` is therefore low for D - S + 1,285 cycles, 1,286 when nothing is
outstanding. The results of the requests accepted before D leave as usual,
bit-exact and in order. The test moves no counter and leaves the lane field as
it is. Every register file is tested, those of disabled lanes included.

The testbench prints ``FIGURE memory_test_cycles N`` for a test started with
nothing outstanding before S and one request waiting, which is accepted at S.
N is the number of ``clk`` cycles for which ``req_ready`` stays low, counted at
the ports. Sign-off records the largest as ``bench_max_memory_test_cycles``,
whose goal is 2,048 (2.3 us at 900 MHz). With the latency of 31 edges the
figure is about 1,318.

Done and fail flags in the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The done flag is set at E and cleared at the first edge at which the
synchronized request is low, that is the third edge after the update that
clears bit 72 (or the fourth). A request that falls during a test does not stop
it, but its done flag is cleared as soon as it is set. The done flag and the
fail flags travel with the counters through the holding register and the
snapshot, so a capture sees them with the counters' delay and window (see
`Counters and the snapshot's age`_): a capture at ``ring_clk`` edge t returns a
done flag, fail flags, counts and lane field that the unit held together at one
``clk`` edge of the window. A capture made more than T (16 ``ring_clk``
periods) after E therefore reads bit 73 as 1 and the test's fail flags, and one
made more than T after the edge that clears the done flag reads 0 in bit 73.
Between S and E the done flag and the fail flags are 0.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect on the test
   * - ``rst_n`` alone
     - The test is abandoned at once, and the done flag and the fail flags are
       cleared, with the rest of the ``clk`` domain. The test request register
       keeps its value, and no test starts at the release even if it is high.
       The controller writes bit 72 to 0 and then to 1 to start another test.
       After the release the unit takes requests and returns correct products
       as after any other reset.
   * - ``ring_rst_n`` alone
     - The test request register is cleared. A test that is running goes on to
       E and loads its fail flags, and its done flag is cleared at once, since
       the synchronized request is low. Requests and results on ``clk`` go on
       as above.

What the test covers
~~~~~~~~~~~~~~~~~~~~

The test runs March C- over the 64 words of every register file with two data
backgrounds, all zeros and alternating bits. It finds a bit cell stuck at 0 or
at 1, a transition fault in either direction, a fault of the write or the read
address decoder that reaches another word instead of (or as well as) the one
addressed, a coupling fault between two words, and a short between
neighbouring bits of one word. Each fault sets the fail flag of the register
file that holds it and no other. The write mask pins are tied high in every
level and are not tested.
