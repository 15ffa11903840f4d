diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=latency +seed=2",
+      "+test=latency,lane_field +seed=2",
       "+test=operands +seed=3",
       "+test=backpressure_f1 +seed=4",
       "+test=enables_f2 +seed=5",
diff -ru a/tb/dmu_tb.sv b/tb/dmu_tb.sv
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -12,6 +12,9 @@
   localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);
   localparam logic [7:0] TOP_LANE_BIT = 8'(1 << TOP_LANE);
   localparam int RING_BITS = 72;
+  localparam int FIELD_LSB = 5;
+  localparam int NO_LANE = 7;
+  localparam logic [7:0] RING_RESET_LOW = 8'hFF;
   localparam real RING_PERIOD_NS = 10.0;
   localparam int QUEUE_DEPTH = 32;
   localparam int DISPATCH_SPACING = 9;
@@ -42,6 +45,20 @@
   // waiting to resolve and one job a slot
   localparam int STALL_ACCEPTED = LANE_SLOTS + 3;
 
+  // Sets of lane field values, bit v for value v
+  localparam logic [7:0] NO_PRODUCT = 8'(1 << NO_LANE);
+
+  function automatic string describe_lanes(logic [7:0] lanes);
+    string text;
+    text = "";
+    for (int value = 0; value < 8; value++) begin
+      if (lanes[value]) begin
+        text = {text, (text == "") ? "" : " or ", $sformatf("%0d", value)};
+      end
+    end
+    return text;
+  endfunction
+
   // Margins of the bench
   localparam int STALL_LIMIT_CYCLES = 2000;
   localparam real SNAPSHOT_KEPT_MARGIN_NS = 5.0;
@@ -67,6 +84,7 @@
     result_t  expected;
     int       accept_edge;
     int       valid_edge;
+    logic [7:0] lanes;
   } pending_t;
 
   typedef struct packed {
@@ -434,6 +452,12 @@
   int stall_cycles = 0;
   logic [31:0] jobs_count = '0;
   logic [31:0] exceptions_count = '0;
+  logic [7:0] product_lanes = NO_PRODUCT;
+
+  // Two lanes that take a light stream of products in turn, the next one first
+  bit alternating = 1'b0;
+  logic [7:0] alternate_next = '0;
+  logic [7:0] alternate_other = '0;
 
   // Reset pin history, for the snapshot windows
   localparam int RESET_HISTORY = 16;
@@ -448,6 +472,7 @@
   real counter_time [HISTORY];
   logic [31:0] counter_jobs [HISTORY];
   logic [31:0] counter_exceptions [HISTORY];
+  logic [7:0] counter_lanes [HISTORY];
   int counter_entries = 0;
 
   task automatic record_counters(real at_time);
@@ -456,14 +481,18 @@
     counter_time[index] = at_time;
     counter_jobs[index] = jobs_count;
     counter_exceptions[index] = exceptions_count;
+    counter_lanes[index] = product_lanes;
     counter_entries++;
   endtask
 
-  function automatic bit counters_held(logic [31:0] jobs, logic [31:0] exceptions, real from_time, real to_time);
+  // Counts and lane field that the unit held together at some edge of the window
+  function automatic bit counters_held(logic [31:0] jobs, logic [31:0] exceptions, logic [2:0] lane,
+                                       real from_time, real to_time);
     int index;
     for (int n = counter_entries - 1; n >= 0 && n > counter_entries - HISTORY; n--) begin
       index = n % HISTORY;
-      if (counter_time[index] <= to_time && counter_jobs[index] == jobs && counter_exceptions[index] == exceptions) begin
+      if (counter_time[index] <= to_time && counter_jobs[index] == jobs && counter_exceptions[index] == exceptions
+          && counter_lanes[index][lane]) begin
         return 1'b1;
       end
       if (counter_time[index] <= from_time) begin
@@ -473,6 +502,23 @@
     return 1'b0;
   endfunction
 
+  // Lane field values that the unit held beside the given counts in the window, bit v for value v
+  function automatic logic [7:0] lanes_held(logic [31:0] jobs, logic [31:0] exceptions, real from_time, real to_time);
+    logic [7:0] lanes;
+    int index;
+    lanes = '0;
+    for (int n = counter_entries - 1; n >= 0 && n > counter_entries - HISTORY; n--) begin
+      index = n % HISTORY;
+      if (counter_time[index] <= to_time && counter_jobs[index] == jobs && counter_exceptions[index] == exceptions) begin
+        lanes |= counter_lanes[index];
+      end
+      if (counter_time[index] <= from_time) begin
+        break;
+      end
+    end
+    return lanes;
+  endfunction
+
   // Enable history, ring side
   localparam int ENABLE_HISTORY = 256;
   real enable_time [ENABLE_HISTORY];
@@ -653,6 +699,7 @@
         valid_accept_edges.delete();
         jobs_count = '0;
         exceptions_count = '0;
+        product_lanes = NO_PRODUCT;
         record_counters($realtime);
         reset_events++;
       end
@@ -706,6 +753,8 @@
       if (entry.expected.exception) begin
         exceptions_count++;
         exceptions_delivered++;
+      end else begin
+        product_lanes = entry.lanes;
       end
       record_counters(edge_time + clock_period_ns);
       latencies.push_back(entry.valid_edge - entry.accept_edge);
@@ -736,7 +785,13 @@
     request_fire = req_valid && req_ready === 1'b1;
     if (request_fire) begin
       expected = compute(presented);
-      pending.push_back('{presented, expected, edge_count + 1, -1});
+      lanes = enables_during(edge_time - (ENABLE_STEER_EDGES + 1) * clock_period_ns, edge_time);
+      if (alternating && !expected.exception) begin
+        lanes = alternate_next;
+        alternate_next = alternate_other;
+        alternate_other = lanes;
+      end
+      pending.push_back('{presented, expected, edge_count + 1, -1, lanes});
       accepted_count++;
       if (record_edges) begin
         accept_edges.push_back(edge_count + 1);
@@ -822,12 +877,14 @@
   bit capture_spans_reset = 1'b0;
   logic [31:0] kept_jobs = '0;
   logic [31:0] kept_exceptions = '0;
+  logic [7:0] kept_lanes = NO_PRODUCT;
   real kept_limit = 0.0;
   real capture_time = 0.0;
   int capture_reset_events = 0;
   logic [71:0] captured_bits = '0;
   logic [71:0] captured_seen = '0;
   int captures_checked = 0;
+  logic [2:0] captured_lane = '0;
   bit previous_capture_valid = 1'b0;
   int previous_capture_reset_events = 0;
   logic [31:0] previous_jobs = '0;
@@ -842,30 +899,42 @@
   task automatic check_capture();
     logic [31:0] jobs;
     logic [31:0] exceptions;
+    logic [2:0] lane;
     jobs = captured_bits[39:8];
     exceptions = captured_bits[71:40];
+    lane = captured_bits[7:FIELD_LSB];
+    captured_lane = lane;
     capture_active = 1'b0;
     captures_checked++;
+    if ($isunknown(lane)) begin
+      fail("ring lane field unknown");
+      return;
+    end
     if (capture_exact) begin
       if (jobs !== jobs_count || exceptions !== exceptions_count) begin
         fail($sformatf("ring reads jobs %0d exceptions %0d after the traffic, expected %0d and %0d",
                        jobs, exceptions, jobs_count, exceptions_count));
       end
+      if (!product_lanes[lane]) begin
+        fail($sformatf("ring reads lane field %0d after the traffic, expected %s",
+                       lane, describe_lanes(product_lanes)));
+      end
     end
     if (capture_kept) begin
       if (capture_time > kept_limit) begin
         fail($sformatf("testbench captured at %0.1f ns, after the limit of %0.1f ns",
                        capture_time, kept_limit));
       end
-      if (jobs !== kept_jobs || exceptions !== kept_exceptions) begin
-        fail($sformatf("ring reads %0d/%0d %0.1f ns after the release of rst_n, expected %0d/%0d from before it",
-                       jobs, exceptions, capture_time - core_sync_release_time, kept_jobs, kept_exceptions));
+      if (jobs !== kept_jobs || exceptions !== kept_exceptions || !kept_lanes[lane]) begin
+        fail($sformatf("ring reads %0d/%0d lane %0d %0.1f ns after the release of rst_n, expected %0d/%0d lane %s from before it",
+                       jobs, exceptions, lane, capture_time - core_sync_release_time, kept_jobs, kept_exceptions,
+                       describe_lanes(kept_lanes)));
       end
     end
-    if (!(capture_allow_zero && jobs == 0 && exceptions == 0)
-        && !counters_held(jobs, exceptions, capture_from, capture_time)) begin
-      fail($sformatf("ring reads jobs %0d exceptions %0d, a pair the counters did not hold from %0.1f to %0.1f ns",
-                     jobs, exceptions, capture_from, capture_time));
+    if (!(capture_allow_zero && jobs == 0 && exceptions == 0 && lane == NO_LANE)
+        && !counters_held(jobs, exceptions, lane, capture_from, capture_time)) begin
+      fail($sformatf("ring reads jobs %0d exceptions %0d lane %0d, which the unit did not hold together from %0.1f to %0.1f ns",
+                     jobs, exceptions, lane, capture_from, capture_time));
     end
     if (previous_capture_valid && previous_capture_reset_events == capture_reset_events
         && (jobs < previous_jobs || exceptions < previous_exceptions)) begin
@@ -889,7 +958,7 @@
       return;
     end
     origin = ring_origin[0];
-    if (origin < 8 || !capture_active) begin
+    if (origin < FIELD_LSB || !capture_active) begin
       return;
     end
     if ($isunknown(ring_out)) begin
@@ -930,9 +999,9 @@
       end
     end
     capture_from = from_time;
-    ring_known[71:8] = '0;
+    ring_known[71:FIELD_LSB] = '0;
     for (int i = 0; i < RING_BITS; i++) begin
-      ring_origin[i] = (i >= 8) ? i : -1;
+      ring_origin[i] = (i >= FIELD_LSB) ? i : -1;
     end
     capture_active = 1'b1;
     capture_time = at_time;
@@ -946,7 +1015,7 @@
 
   task automatic ring_reset_model(real at_time);
     ring_value = '0;
-    ring_value[7:0] = LANE_MASK;
+    ring_value[7:0] = RING_RESET_LOW;
     ring_known = '1;
     for (int i = 0; i < RING_BITS; i++) begin
       ring_origin[i] = -1;
@@ -974,8 +1043,8 @@
 
   task automatic ring_apply(ring_op_t op, real at_time);
     if (op.capture) begin
-      ring_value[7:0] = ring_enables & LANE_MASK;
-      ring_known[7:0] = '1;
+      ring_value[FIELD_LSB - 1:0] = ring_enables[FIELD_LSB - 1:0];
+      ring_known[FIELD_LSB - 1:0] = '1;
       start_capture(at_time);
     end else if (op.update) begin
       if (ring_known[LANES - 1:0] != LANE_MASK[LANES - 1:0]) begin
@@ -1120,6 +1189,41 @@
     end
   endtask
 
+  // Wait until a capture can only return the present counts and lane field
+  task automatic wait_snapshot();
+    real ready_time;
+    int last_reset;
+    ready_time = counter_time[(counter_entries - 1) % HISTORY] + SNAPSHOT_WINDOW_NS;
+    last_reset = (core_resets - 1) % RESET_HISTORY;
+    if (core_release_time[last_reset] + CORE_RESET_SNAPSHOT_NS > ready_time) begin
+      ready_time = core_release_time[last_reset] + CORE_RESET_SNAPSHOT_NS;
+    end
+    if (ring_release_time + SNAPSHOT_WINDOW_NS > ready_time) begin
+      ready_time = ring_release_time + SNAPSHOT_WINDOW_NS;
+    end
+    while ($realtime < ready_time) begin
+      @(negedge ring_clk);
+    end
+  endtask
+
+  // Exact read of the counts and the lane field, once the results have settled. The reads are
+  // made by a process of their own, which keeps the test sequence short enough to compile quickly.
+  bit field_read_pending = 1'b0;
+
+  task automatic read_field();
+    field_read_pending = 1'b1;
+    wait (!field_read_pending);
+  endtask
+
+  initial begin
+    forever begin
+      wait (field_read_pending);
+      wait_snapshot();
+      ring_read(1'b1);
+      field_read_pending = 1'b0;
+    end
+  end
+
   // Capture and read, write new enables (bits above LANES random) and update
   task automatic set_enables(logic [7:0] enables);
     ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
@@ -1464,6 +1568,7 @@
     expect_rate(320, LANES);
     stop_traffic();
     drain(3000);
+    read_field();
   endtask
 
   // Round-robin placement: with n lanes and spacing s, n * s >= 32, every product meets an idle
@@ -1478,23 +1583,21 @@
     end
     drain(3000);
     check_uncontended = 1'b0;
+    read_field();
   endtask
 
   // F3: one lane with back-to-back requests, then two and three lanes
+  localparam logic [7:0] F3_STREAM_LANES [10] = '{LANE_MASK, LANE_MASK, LANE_MASK, 8'b00101, 8'b01110,
+                                                   8'b01011, 8'b00111, 8'b10100, 8'b11001, TOP_LANE_BIT};
+  localparam int F3_STREAM_SPACINGS [10] = '{7, 9, 12, 17, 11, 12, 12, 16, 11, 32};
+
   task automatic test_lanes_f3();
     logic [7:0] sets [13];
     logic [7:0] alone [2];
 
-    light_stream(LANE_MASK, 7);
-    light_stream(LANE_MASK, 9);
-    light_stream(LANE_MASK, 12);
-    light_stream(8'b00101, 17);
-    light_stream(8'b01110, 11);
-    light_stream(8'b01011, 12);
-    light_stream(8'b00111, 12);
-    light_stream(8'b10100, 16);
-    light_stream(8'b11001, 11);
-    light_stream(TOP_LANE_BIT, 32);
+    foreach (F3_STREAM_LANES[i]) begin
+      light_stream(F3_STREAM_LANES[i], F3_STREAM_SPACINGS[i]);
+    end
 
     auto_gap_limit = 0;
     auto_exception_percent = 0;
@@ -1510,6 +1613,7 @@
       expect_rate(320, $countones(sets[i] & LANE_MASK));
       stop_traffic();
       drain(1000);
+      read_field();
     end
 
     // Exceptions among back-to-back requests on the lowest and the highest lane
@@ -1521,6 +1625,7 @@
       cycles(300);
       stop_traffic();
       drain(1000);
+      read_field();
     end
 
     set_enables(8'hFF);
@@ -1555,6 +1660,7 @@
       end
     end
     cycles(40);
+    read_field();
   endtask
 
   // Two lanes take requests in turn, so each lane's spacing is the sum of two port spacings
@@ -1593,6 +1699,7 @@
       end
     end
     cycles(40);
+    read_field();
   endtask
 
   task automatic test_spacing_f4();
@@ -1656,6 +1763,7 @@
     end
     kept_jobs = jobs_count;
     kept_exceptions = exceptions_count;
+    kept_lanes = product_lanes;
 
     @(negedge ring_clk);
     cycles((round * 4) % 9);
@@ -1769,6 +1877,7 @@
     ring_read(1'b0);
     stop_traffic();
     drain(3000);
+    read_field();
   endtask
 
   // Everything at random
@@ -1867,6 +1976,7 @@
       drain(1000);
       cycles(40);
     end
+    read_field();
   endtask
 
   task automatic test_stall_slot_r1();
@@ -1941,6 +2051,7 @@
       end
     end
     $display("stall_word_r2: lane %0d, %0d releases after the stall began", lane, stalled);
+    read_field();
   endtask
 
   task automatic test_stall_word_r2();
@@ -1983,6 +2094,7 @@
       end
       cycles(40);
     end
+    read_field();
   endtask
 
   task automatic test_back_to_back_r3();
@@ -2038,6 +2150,7 @@
       drain(1000);
       kept_jobs = jobs_count;
       kept_exceptions = exceptions_count;
+      kept_lanes = product_lanes;
       while (release_edges < READY_AFTER_RESET_EDGES + HANDSHAKE_RESTART_CYCLES + R4_STEP_CYCLES * round) begin
         @(posedge clk);
       end
@@ -2060,6 +2173,434 @@
     test_hold_reset_r4();
   endtask
 
+  // Lane field: ring bits 7:5 hold the lane of the last product delivered
+  localparam int FIELD_WALK [7] = '{0, 1, 2, 3, 4, 2, 0};
+  localparam int FIELD_STREAM_SPACING = 16;
+  localparam int FIELD_PRODUCTS_PER_READ = 44;
+  localparam int FIELD_GAP_PERIODS = 7;
+
+  function automatic logic [7:0] one_lane(int lane);
+    return 8'(1 << lane);
+  endfunction
+
+  function automatic request_t product_request();
+    return source.make(source.below(16), source.below(8), STYLE_MIXED);
+  endfunction
+
+  function automatic request_t exception_request();
+    return source.corrupt(source.make(source.below(16), source.below(8), STYLE_MIXED));
+  endfunction
+
+  // One lane at a time. Exceptions alone come first and must leave the field at the previous
+  // lane, then products with exceptions between them. Results held back and then released leave
+  // on consecutive edges, a product then an exception among them.
+  task automatic field_walk();
+    foreach (FIELD_WALK[i]) begin
+      wait_snapshot();
+      capture_exact_request = 1'b1;
+      set_enables(one_lane(FIELD_WALK[i]));
+
+      ready_mode = READY_ALWAYS;
+      send(exception_request(), 0);
+      send(exception_request(), 0);
+      drain(1000);
+      read_field();
+
+      ready_mode = READY_RANDOM;
+      ready_percent = 70;
+      send(product_request(), 0);
+      send(exception_request(), source.below(4));
+      send(product_request(), 0);
+      send(exception_request(), 0);
+      send(exception_request(), 0);
+      drain(2000);
+
+      ready_mode = READY_NEVER;
+      send(product_request(), 0);
+      send(product_request(), 0);
+      send(exception_request(), 0);
+      send(product_request(), 0);
+      send(exception_request(), 0);
+      stop_traffic();
+      cycles(100);
+      ready_mode = READY_ALWAYS;
+      drain(1000);
+    end
+    read_field();
+  endtask
+
+  // Every lane disabled: nothing is taken and the field holds, until a lane is enabled again
+  task automatic field_lanes_off(int next_lane);
+    int accepted_at_start;
+
+    set_enables(8'h00);
+    accepted_at_start = accepted_count;
+    send(product_request(), 0);
+    send(exception_request(), 0);
+    cycles(200);
+    read_field();
+    if (accepted_count != accepted_at_start) begin
+      fail($sformatf("%0d requests accepted with every lane disabled", accepted_count - accepted_at_start));
+    end
+
+    set_enables(one_lane(next_lane));
+    stop_traffic();
+    drain(1000);
+    read_field();
+  endtask
+
+  // The enables change while products of the old lane are in flight. Their results still count,
+  // and the field follows them.
+  task automatic field_in_flight(int old_lane, int new_lane, bit lanes_off);
+    int accepted_at_start;
+    int waited;
+    logic [7:0] enables;
+
+    set_enables(one_lane(old_lane));
+    enables = lanes_off ? 8'h00 : one_lane(new_lane);
+    ring_write(source.ring_value(enables | (~LANE_MASK & 8'(source.word()))));
+    ring_wait();
+
+    ready_mode = READY_ALWAYS;
+    accepted_at_start = accepted_count;
+    repeat (8) begin
+      send(product_request(), 0);
+    end
+    while (accepted_count < accepted_at_start + 2) begin
+      @(posedge clk);
+    end
+    ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+    ring_wait();
+
+    waited = 0;
+    while (pending.size() != 0 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (lanes_off) begin
+      if (!presenting) begin
+        fail("testbench has no request left for the disabled lanes");
+      end
+      read_field();
+      set_enables(one_lane(new_lane));
+    end
+    stop_traffic();
+    drain(1000);
+    read_field();
+  endtask
+
+  // An update takes the enables from bits 4:0 alone. A lane number that the field does not hold
+  // goes into bits 7:5, the ring keeps it, and the next capture still reads the true field.
+  task automatic field_update_ignored(int lane);
+    logic [2:0] stray;
+
+    stray = 3'(1 + source.below(6));
+    for (int attempt = 0; attempt < 20 && product_lanes[stray]; attempt++) begin
+      stray = 3'(1 + source.below(6));
+    end
+    ring_write({source.word(), source.word(), stray, 5'(one_lane(lane))});
+    ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+    ring_write(source.ring_value(one_lane(lane) | (~LANE_MASK & 8'(source.word()))));
+    ring_wait();
+    read_field();
+
+    ready_mode = READY_ALWAYS;
+    send(product_request(), 0);
+    send(exception_request(), 0);
+    send(product_request(), 0);
+    drain(1000);
+    read_field();
+  endtask
+
+  // Two lanes take a light stream of products in turn, so the lane changes with every product.
+  // The first product shows which lane starts. Captures follow one another at changing gaps, so
+  // that they fall at every phase of the snapshot copy, and each must read a lane that matches
+  // its job count.
+  task automatic field_alternating(int first_lane, int second_lane, int captures);
+    logic [7:0] pair;
+
+    pair = one_lane(first_lane) | one_lane(second_lane);
+    set_enables(pair);
+    ready_mode = READY_ALWAYS;
+    send(product_request(), 0);
+    drain(1000);
+    read_field();
+    alternate_other = one_lane(captured_lane);
+    alternate_next = pair & ~alternate_other;
+    alternating = 1'b1;
+
+    repeat (captures * FIELD_PRODUCTS_PER_READ) begin
+      send(product_request(), FIELD_STREAM_SPACING - 1 + source.below(4));
+    end
+    for (int round = 0; round < captures; round++) begin
+      ring_idle(round % FIELD_GAP_PERIODS);
+      fork
+        ring_read(1'b0);
+        stream_at_capture(round);
+      join
+    end
+    drain(4000);
+    alternating = 1'b0;
+    read_field();
+  endtask
+
+  // The captures are paced by the ring clock and the stream by clk, so check that products are
+  // still coming when each capture is made
+  task automatic stream_at_capture(int round);
+    wait (capture_active);
+    if (stimulus.size() == 0 && !presenting) begin
+      fail($sformatf("testbench stream of products ended before capture %0d", round));
+    end
+  endtask
+
+  // rst_n alone with results in flight, released just before a ring_clk edge that captures
+  task automatic field_core_reset(int lane);
+    set_enables(one_lane(lane));
+    auto_gap_limit = 2;
+    auto_exception_percent = 20;
+    ready_mode = READY_ALWAYS;
+    auto_traffic = 1'b1;
+    cycles(200 + source.below(100));
+    stop_traffic();
+    if (pending.size() == 0) begin
+      fail("testbench has no result in flight at the reset");
+    end
+
+    clock_reset_remaining = 1_000_000;
+    cycles(10 + source.below(10));
+    @(posedge ring_clk);
+    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
+    ring_write(source.ring_value(ring_enables | (~LANE_MASK & 8'(source.word()))));
+    clock_reset_remaining = 0;
+    wait_core_reset();
+    ring_wait();
+    if (capture_active) begin
+      fail("capture read-out did not complete");
+    end
+
+    // No product since the reset
+    read_field();
+    send(exception_request(), 0);
+    send(product_request(), 0);
+    drain(1000);
+    read_field();
+  endtask
+
+  // ring_rst_n alone with results in flight, a capture at the first edge that acts after it, and
+  // then the reset value shifted out whole
+  task automatic field_ring_reset(int lane);
+    set_enables(one_lane(lane));
+    auto_gap_limit = 2;
+    auto_exception_percent = 20;
+    ready_mode = READY_ALWAYS;
+    auto_traffic = 1'b1;
+    cycles(200 + source.below(100));
+    stop_traffic();
+
+    // The queue runs in step with the reset count
+    ring_reset_remaining = 10;
+    ring_idle(10 + RING_ACTING_EDGE - 1);
+    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
+    ring_write(source.ring_value(LANE_MASK | (~LANE_MASK & 8'(source.word()))));
+    wait (ring_rst_n === 1'b0);
+    if (pending.size() == 0) begin
+      fail("testbench has no result in flight at the ring reset");
+    end
+    ring_wait();
+    if (capture_active) begin
+      fail("capture read-out did not complete");
+    end
+    drain(1000);
+    read_field();
+
+    pulse_ring_reset(8);
+    ring_write(source.ring_value(LANE_MASK));
+    ring_wait();
+  endtask
+
+  // Overlapping resets
+  localparam int OVERLAP_LONG_RING_PERIODS = 100;
+  localparam int OVERLAP_STOP_CYCLES = 45;
+  localparam int OVERLAP_CORE_DELAY_CYCLES = 9;
+  localparam int OVERLAP_CAPTURE_EDGE = 6;
+  localparam int OVERLAP_CORE_LEAD_CYCLES = 27;
+  localparam int OVERLAP_SHORT_RING_PERIODS = 12;
+  localparam int OVERLAP_RING_AFTER_CORE_PERIODS = 3;
+
+  // A capture made under both resets returns zero counts with lane 7, or counts and a lane field
+  // that the unit held together in the window of either reset's row
+  task automatic check_overlap_capture(string first_reset, int checked_before);
+    logic [31:0] jobs;
+    logic [31:0] exceptions;
+    logic [2:0] lane;
+    real core_from;
+    real ring_from;
+    logic [7:0] core_lanes;
+    logic [7:0] ring_lanes;
+    string row;
+
+    if (capture_active || captures_checked != checked_before + 1) begin
+      fail("capture read-out did not complete");
+      return;
+    end
+    jobs = captured_bits[39:8];
+    exceptions = captured_bits[71:40];
+    lane = captured_bits[7:FIELD_LSB];
+    core_from = core_assert_time[(core_resets - 1) % RESET_HISTORY] - SNAPSHOT_WINDOW_NS;
+    ring_from = ring_assert_time - SNAPSHOT_WINDOW_NS;
+    core_lanes = lanes_held(jobs, exceptions, core_from, capture_time);
+    ring_lanes = lanes_held(jobs, exceptions, ring_from, capture_time);
+
+    if (jobs == 0 && exceptions == 0 && lane == NO_LANE) begin
+      row = "the snapshot's reset value";
+    end else if (core_lanes[lane]) begin
+      row = "the rst_n window";
+    end else if (ring_lanes[lane]) begin
+      row = "the ring_rst_n window alone";
+    end else if ((core_lanes | ring_lanes) == 0) begin
+      fail($sformatf("%s first: capture reads jobs %0d exceptions %0d, counts held in neither reset's window",
+                     first_reset, jobs, exceptions));
+      return;
+    end else begin
+      fail($sformatf("%s first: capture reads lane %0d beside jobs %0d exceptions %0d, which came with lane %s",
+                     first_reset, lane, jobs, exceptions, describe_lanes(core_lanes | ring_lanes)));
+      return;
+    end
+    $display("overlapping resets, %s first: capture %0.1f ns after the ring release reads %0d/%0d lane %0d, from %s",
+             first_reset, capture_time - ring_release_time, jobs, exceptions, lane, row);
+  endtask
+
+  // Traffic on one lane, with exceptions among the products
+  task automatic overlap_traffic(int lane);
+    set_enables(one_lane(lane));
+    auto_gap_limit = 2;
+    auto_exception_percent = 20;
+    ready_mode = READY_ALWAYS;
+    auto_traffic = 1'b1;
+    cycles(150 + source.below(50));
+  endtask
+
+  // No product since rst_n, then one on a lane of its own
+  task automatic overlap_reads(int next_lane);
+    read_field();
+    set_enables(one_lane(next_lane));
+    send(product_request(), 0);
+    drain(1000);
+    read_field();
+  endtask
+
+  // ring_rst_n held long in mid-traffic, so the holding register keeps the triple loaded near its
+  // assertion while the request waits. rst_n follows one ring period after the ring release, and
+  // the capture at the sixth ring edge after the release falls while rst_n is still low.
+  task automatic field_overlap_ring_first(int lane, int next_lane);
+    int checked_before;
+    real release_due;
+
+    overlap_traffic(lane);
+    checked_before = captures_checked;
+
+    // The queue runs in step with the reset count
+    ring_reset_remaining = OVERLAP_LONG_RING_PERIODS;
+    ring_idle(OVERLAP_LONG_RING_PERIODS + OVERLAP_CAPTURE_EDGE - 1);
+    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
+    ring_write(source.ring_value(LANE_MASK | (~LANE_MASK & 8'(source.word()))));
+
+    // Requests stop shortly before the release and their results are still in flight at rst_n.
+    // The stop is counted in clk cycles back from the release, which comes one ring period after
+    // the count runs out, so the same work is left at rst_n at any clk period.
+    wait (ring_reset_remaining < OVERLAP_LONG_RING_PERIODS);
+    release_due = $realtime + (ring_reset_remaining + 1) * RING_PERIOD_NS;
+    while ($realtime < release_due - OVERLAP_STOP_CYCLES * clock_period_ns) begin
+      @(posedge clk);
+    end
+    stop_traffic();
+    wait (ring_rst_n === 1'b1);
+    if ($realtime > ring_release_time) begin
+      fail("testbench stopped the requests after the ring release");
+    end
+    if (ring_release_time < release_due - 0.001 || ring_release_time > release_due + 0.001) begin
+      fail($sformatf("ring released at %0.3f ns, the testbench counted on %0.3f ns",
+                     ring_release_time, release_due));
+    end
+    cycles(OVERLAP_CORE_DELAY_CYCLES);
+    if (pending.size() == 0) begin
+      fail("testbench has no result in flight at the reset");
+    end
+    clock_reset_remaining = 1_000_000;
+    ring_wait();
+    check_overlap_capture("ring_rst_n", checked_before);
+    clock_reset_remaining = 0;
+    wait_core_reset();
+    overlap_reads(next_lane);
+  endtask
+
+  // rst_n in mid-traffic, ring_rst_n asserted while it is low and released after it, and a capture
+  // at the first edge that acts after the ring release
+  task automatic field_overlap_core_first(int lane, int next_lane);
+    int checked_before;
+
+    overlap_traffic(lane);
+    stop_traffic();
+    if (pending.size() == 0) begin
+      fail("testbench has no result in flight at the reset");
+    end
+    checked_before = captures_checked;
+    clock_reset_remaining = 1_000_000;
+    cycles(OVERLAP_CORE_LEAD_CYCLES + source.below(9));
+
+    ring_reset_remaining = OVERLAP_SHORT_RING_PERIODS;
+    ring_idle(OVERLAP_SHORT_RING_PERIODS + RING_ACTING_EDGE - 1);
+    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
+    ring_write(source.ring_value(LANE_MASK | (~LANE_MASK & 8'(source.word()))));
+    while (ring_reset_remaining > OVERLAP_RING_AFTER_CORE_PERIODS) begin
+      @(posedge clk);
+    end
+    clock_reset_remaining = 0;
+    ring_wait();
+    check_overlap_capture("rst_n", checked_before);
+    wait_core_reset();
+    overlap_reads(next_lane);
+  endtask
+
+  // The test runs in a process of its own, for the same reason as the exact reads
+  bit lane_field_started = 1'b0;
+  bit lane_field_done = 1'b0;
+
+  task automatic test_lane_field();
+    lane_field_started = 1'b1;
+    wait (lane_field_done);
+  endtask
+
+  initial begin
+    wait (lane_field_started);
+    lane_field_sequence();
+    lane_field_done = 1'b1;
+  end
+
+  task automatic lane_field_sequence();
+    read_field();
+    field_walk();
+    field_lanes_off(3);
+    field_in_flight(3, 1, 1'b1);
+    field_in_flight(1, 4, 1'b0);
+    field_update_ignored(2);
+    field_alternating(0, 4, 16);
+    field_alternating(2, 1, 16);
+    field_core_reset(4);
+    field_core_reset(1);
+    field_ring_reset(3);
+    field_overlap_ring_first(2, 0);
+    field_overlap_core_first(4, 1);
+
+    // Snapshot kept over rst_n, one lane each time
+    for (int round = 0; round < 3; round++) begin
+      set_enables(one_lane((2 * round + 1) % LANES));
+      snapshot_over_core_reset(round);
+      read_field();
+    end
+    set_enables(8'hFF);
+  endtask
+
   // Common end: idle port, exact counters
   task automatic finish_test();
     auto_traffic = 1'b0;
@@ -2087,6 +2628,40 @@
     finish_run();
   end
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "operands": test_operands();
+      "backpressure_f1": test_backpressure_f1();
+      "enables_f2": test_enables_f2();
+      "lanes_f3": test_lanes_f3();
+      "spacing_f4": test_spacing_f4();
+      "reset_f5": test_reset_f5();
+      "ring_reset_f7": test_ring_reset_f7();
+      "random": test_random();
+      "stall_slot_r1": test_stall_slot_r1();
+      "stall_word_r2": test_stall_word_r2();
+      "back_to_back_r3": test_back_to_back_r3();
+      "hold_reset_r4": test_hold_reset_r4();
+      "review_r": test_review_r();
+      "lane_field": test_lane_field();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // A run may name several tests, separated by commas, which run in turn
+  task automatic run_tests();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2104,24 +2679,7 @@
     end
     cycles(8);
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "operands": test_operands();
-      "backpressure_f1": test_backpressure_f1();
-      "enables_f2": test_enables_f2();
-      "lanes_f3": test_lanes_f3();
-      "spacing_f4": test_spacing_f4();
-      "reset_f5": test_reset_f5();
-      "ring_reset_f7": test_ring_reset_f7();
-      "random": test_random();
-      "stall_slot_r1": test_stall_slot_r1();
-      "stall_word_r2": test_stall_word_r2();
-      "back_to_back_r3": test_back_to_back_r3();
-      "hold_reset_r4": test_hold_reset_r4();
-      "review_r": test_review_r();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_tests();
     finish_test();
     finish_run();
   end
