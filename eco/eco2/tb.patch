diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -59,13 +59,13 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=latency,lane_field +seed=2",
-      "+test=operands +seed=3",
-      "+test=backpressure_f1 +seed=4",
-      "+test=enables_f2 +seed=5",
+      "+test=operands,update_bits +seed=3",
+      "+test=backpressure_f1,product_count +seed=4",
+      "+test=enables_f2,zero_update +seed=5",
       "+test=lanes_f3 +seed=6",
-      "+test=spacing_f4 +seed=7",
-      "+test=reset_f5 +seed=8",
-      "+test=ring_reset_f7 +seed=9",
+      "+test=spacing_f4,update_race +seed=7",
+      "+test=reset_f5,count_window +seed=8",
+      "+test=ring_reset_f7,zero_update_reset +seed=9",
       "+test=random +seed=11",
       "+test=random +seed=12",
       "+test=review_r +seed=13"
diff -ru a/tb/dmu_tb.sv b/tb/dmu_tb.sv
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -749,11 +749,11 @@
     result_fire = res_valid === 1'b1 && res_ready && pending.size() > 0;
     if (result_fire) begin
       entry = pending.pop_front();
-      jobs_count++;
       if (entry.expected.exception) begin
         exceptions_count++;
         exceptions_delivered++;
       end else begin
+        jobs_count++;
         product_lanes = entry.lanes;
       end
       record_counters(edge_time + clock_period_ns);
@@ -856,7 +856,7 @@
 
   reset_quiet_check : assert property (quiet_in_reset);
 
-  // Ring model: value and known bits of the shift register, and where each counter bit came from
+  // Ring model: value and known bits of the shift register, and where each captured bit came from
   ring_op_t ring_ops [$];
   logic [71:0] ring_value = '0;
   logic [71:0] ring_known = '0;
@@ -952,7 +952,13 @@
   task automatic check_ring_out();
     int origin;
     if (ring_known[0]) begin
-      if (ring_out !== ring_value[0]) begin
+      if (ring_origin[0] >= 0 && ring_origin[0] < FIELD_LSB) begin
+        captured_bits[ring_origin[0]] = ring_out;
+        if (ring_out !== ring_value[0]) begin
+          fail($sformatf("capture reads lane %0d's enable as %b, expected %b",
+                         ring_origin[0], ring_out, ring_value[0]));
+        end
+      end else if (ring_out !== ring_value[0]) begin
         fail($sformatf("ring_out is %b, expected %b", ring_out, ring_value[0]));
       end
       return;
@@ -1001,7 +1007,7 @@
     capture_from = from_time;
     ring_known[71:FIELD_LSB] = '0;
     for (int i = 0; i < RING_BITS; i++) begin
-      ring_origin[i] = (i >= FIELD_LSB) ? i : -1;
+      ring_origin[i] = i;
     end
     capture_active = 1'b1;
     capture_time = at_time;
@@ -1050,8 +1056,11 @@
       if (ring_known[LANES - 1:0] != LANE_MASK[LANES - 1:0]) begin
         fail("testbench updates the enables from unknown ring bits");
       end
-      ring_enables = ring_value[7:0] & LANE_MASK;
-      record_enables(at_time, ring_enables);
+      // An update of all zeros keeps the enables, and it still takes the edge from a shift
+      if (ring_value[FIELD_LSB - 1:0] != '0) begin
+        ring_enables = ring_value[7:0] & LANE_MASK;
+        record_enables(at_time, ring_enables);
+      end
     end else if (op.shift) begin
       ring_shift_model(op.in_bit);
     end
@@ -1527,26 +1536,25 @@
   task automatic test_enables_f2();
     logic [7:0] patterns [9];
     logic [7:0] walk [15];
+    logic [7:0] enables;
 
     auto_gap_limit = 0;
     auto_exception_percent = 5;
     auto_traffic = 1'b1;
     cycles(100);
 
-    // Falling, rising, all off and back on, each held long enough to check the rate
+    // Falling, rising and all zeros, each held long enough to check the rate. An update of all
+    // zeros keeps the enables before it, so those lanes must keep their rate.
     walk = '{8'b01111, 8'b00111, 8'b10101, 8'b11101, 8'b00000, 8'b10000, 8'b00000, 8'b00001,
              8'b11111, 8'b01010, 8'b10101, 8'b01000, 8'b00000, 8'b10110, 8'b11111};
+    enables = ring_enables;
     foreach (walk[i]) begin
       set_enables(walk[i]);
-      if ((walk[i] & LANE_MASK) == 0) begin
-        cycles(400);
-        if (pending.size() != 0) begin
-          fail($sformatf("%0d jobs unfinished with every lane disabled", pending.size()));
-        end
-      end else begin
-        cycles(60);
-        expect_rate(320, $countones(walk[i] & LANE_MASK));
+      if ((walk[i] & LANE_MASK) != 0) begin
+        enables = walk[i] & LANE_MASK;
       end
+      cycles(60);
+      expect_rate(320, $countones(enables));
     end
 
     // Fast steps, eight shifts and an update apart
@@ -1758,7 +1766,7 @@
     drain(3000);
     repeat (40) @(negedge ring_clk);
     ring_read(1'b1);
-    if (jobs_count == 0) begin
+    if (jobs_count == 0 && exceptions_count == 0) begin
       fail("testbench delivered no result before the reset");
     end
     kept_jobs = jobs_count;
@@ -2229,8 +2237,9 @@
     read_field();
   endtask
 
-  // Every lane disabled: nothing is taken and the field holds, until a lane is enabled again
-  task automatic field_lanes_off(int next_lane);
+  // An update of all zeros keeps the enables: the lane in use goes on taking requests, the field
+  // follows it, and the read-back gives the old enables. Then a lane of its own.
+  task automatic field_zero_update(int next_lane);
     int accepted_at_start;
 
     set_enables(8'h00);
@@ -2239,25 +2248,26 @@
     send(exception_request(), 0);
     cycles(200);
     read_field();
-    if (accepted_count != accepted_at_start) begin
-      fail($sformatf("%0d requests accepted with every lane disabled", accepted_count - accepted_at_start));
+    if (accepted_count != accepted_at_start + 2) begin
+      fail($sformatf("%0d of 2 requests accepted after an update of zeros",
+                     accepted_count - accepted_at_start));
     end
 
     set_enables(one_lane(next_lane));
-    stop_traffic();
+    send(product_request(), 0);
     drain(1000);
     read_field();
   endtask
 
   // The enables change while products of the old lane are in flight. Their results still count,
-  // and the field follows them.
-  task automatic field_in_flight(int old_lane, int new_lane, bit lanes_off);
+  // and the field follows them. An update of all zeros leaves the old lane taking every request.
+  task automatic field_in_flight(int old_lane, int new_lane, bit zero_update);
     int accepted_at_start;
     int waited;
     logic [7:0] enables;
 
     set_enables(one_lane(old_lane));
-    enables = lanes_off ? 8'h00 : one_lane(new_lane);
+    enables = zero_update ? 8'h00 : one_lane(new_lane);
     ring_write(source.ring_value(enables | (~LANE_MASK & 8'(source.word()))));
     ring_wait();
 
@@ -2277,9 +2287,10 @@
       @(posedge clk);
       waited++;
     end
-    if (lanes_off) begin
-      if (!presenting) begin
-        fail("testbench has no request left for the disabled lanes");
+    if (zero_update) begin
+      if (accepted_count != accepted_at_start + 8) begin
+        fail($sformatf("%0d of 8 requests accepted after an update of zeros",
+                       accepted_count - accepted_at_start));
       end
       read_field();
       set_enables(one_lane(new_lane));
@@ -2580,7 +2591,7 @@
   task automatic lane_field_sequence();
     read_field();
     field_walk();
-    field_lanes_off(3);
+    field_zero_update(3);
     field_in_flight(3, 1, 1'b1);
     field_in_flight(1, 4, 1'b0);
     field_update_ignored(2);
@@ -2601,6 +2612,313 @@
     set_enables(8'hFF);
   endtask
 
+  // Job counter and updates of all zeros
+  // Ring value with the given enables in bits 4:0 and random bits above
+  function automatic logic [71:0] enables_value(logic [7:0] enables);
+    return source.ring_value((enables & LANE_MASK) | (~LANE_MASK & 8'(source.word())));
+  endfunction
+
+  // Traffic stopped and every result taken
+  task automatic quiet_port();
+    auto_traffic = 1'b0;
+    ready_mode = READY_ALWAYS;
+    stop_traffic();
+    drain(3000);
+  endtask
+
+  // Streams of products and exceptions on changing lanes, read during the traffic and exactly after
+  // it. The job count moves by the products delivered and the exception count by the exceptions.
+  // The third stream follows an update of zeros and stays on lane 4.
+  localparam logic [7:0] COUNT_LANES [6] = '{8'b10000, 8'b10000, 8'b00000, 8'b00001, 8'b11111, 8'b01101};
+  localparam int COUNT_EXCEPTION_PERCENTS [6] = '{40, 100, 30, 0, 20, 60};
+
+  task automatic test_product_count();
+    logic [31:0] jobs;
+    logic [31:0] exceptions;
+    int products_before;
+    int exceptions_before;
+    int products;
+
+    quiet_port();
+    read_field();
+    auto_gap_limit = 3;
+    foreach (COUNT_LANES[i]) begin
+      jobs = captured_bits[39:8];
+      exceptions = captured_bits[71:40];
+      products_before = delivered_count - exceptions_delivered;
+      exceptions_before = exceptions_delivered;
+
+      set_enables(COUNT_LANES[i]);
+      auto_exception_percent = COUNT_EXCEPTION_PERCENTS[i];
+      ready_mode = READY_RANDOM;
+      ready_percent = 50 + 10 * i;
+      auto_traffic = 1'b1;
+      repeat (2) begin
+        cycles(100 + source.below(100));
+        ring_read(1'b0);
+      end
+      quiet_port();
+      read_field();
+
+      products = delivered_count - exceptions_delivered - products_before;
+      $display("product_count: lanes %b, %0d products and %0d exceptions", ring_enables & LANE_MASK,
+               products, exceptions_delivered - exceptions_before);
+      if (captured_bits[39:8] - jobs != 32'(products)
+          || captured_bits[71:40] - exceptions != 32'(exceptions_delivered - exceptions_before)) begin
+        fail($sformatf("ring counts moved by %0d jobs and %0d exceptions over %0d products and %0d exceptions",
+                       captured_bits[39:8] - jobs, captured_bits[71:40] - exceptions, products,
+                       exceptions_delivered - exceptions_before));
+      end
+    end
+  endtask
+
+  // Lane 2 or 4 alone takes three products after rst_n, then one exception. A capture soon after
+  // the exception is counted may read the pair from before it or the one after it, always with
+  // three jobs and the same lane, and a capture more than T after it reads one exception. Every
+  // third round starts with an update of zeros, which keeps the lane.
+  localparam int WINDOW_DELAYS [9] = '{0, 2, 4, 5, 6, 7, 9, 12, 17};
+  localparam int WINDOW_PRODUCTS = 3;
+
+  task automatic expect_window_read(int lane, int exceptions_low, int exceptions_high, string when);
+    logic [31:0] exceptions;
+    exceptions = captured_bits[71:40];
+    if (captured_bits[7:0] !== {3'(lane), 5'(one_lane(lane))} || captured_bits[39:8] !== 32'(WINDOW_PRODUCTS)
+        || exceptions < 32'(exceptions_low) || exceptions > 32'(exceptions_high)) begin
+      fail($sformatf("ring reads %h in bits 7:0 and %0d/%0d %s, expected %h and %0d/%0d to %0d",
+                     captured_bits[7:0], captured_bits[39:8], exceptions, when, {3'(lane), 5'(one_lane(lane))},
+                     WINDOW_PRODUCTS, exceptions_low, exceptions_high));
+    end
+  endtask
+
+  task automatic test_count_window();
+    int lane;
+    real counted_time;
+    real delay;
+
+    quiet_port();
+    lane = 2;
+    foreach (WINDOW_DELAYS[i]) begin
+      if (i % 3 == 2) begin
+        set_enables(8'h00);
+      end else begin
+        lane = (i % 3 == 0) ? 2 : TOP_LANE;
+        set_enables(one_lane(lane));
+      end
+      pulse_core_reset(8);
+      repeat (WINDOW_PRODUCTS) begin
+        send(product_request(), 0);
+      end
+      drain(1000);
+      read_field();
+      expect_window_read(lane, 0, 0, "after the products");
+
+      send(exception_request(), 0);
+      drain(1000);
+      counted_time = counter_time[(counter_entries - 1) % HISTORY];
+      repeat (WINDOW_DELAYS[i]) @(negedge ring_clk);
+      ring_read(1'b0);
+      delay = capture_time - counted_time;
+      $display("count_window: lane %0d, capture %0.1f ns after the exception is counted reads %0d/%0d",
+               lane, delay, captured_bits[39:8], captured_bits[71:40]);
+      if (delay > SNAPSHOT_WINDOW_NS) begin
+        expect_window_read(lane, 1, 1, "more than T after the exception");
+      end else begin
+        expect_window_read(lane, 0, 1, "soon after the exception");
+      end
+      read_field();
+      expect_window_read(lane, 1, 1, "after the exception");
+    end
+  endtask
+
+  // Updates of all zeros in full-rate traffic. Each keeps the enables, so every lane that was enabled
+  // keeps its rate, and a capture at the next edge and one after the rate window read the old
+  // enables.
+  localparam logic [7:0] ZERO_UPDATE_LANES [4] = '{8'b10000, 8'b01011, 8'b11111, 8'b00001};
+
+  task automatic test_zero_update();
+    ready_mode = READY_ALWAYS;
+    auto_gap_limit = 0;
+    auto_exception_percent = 10;
+    auto_traffic = 1'b1;
+    foreach (ZERO_UPDATE_LANES[i]) begin
+      set_enables(ZERO_UPDATE_LANES[i]);
+      cycles(60);
+      expect_rate(320, $countones(ZERO_UPDATE_LANES[i] & LANE_MASK));
+
+      ring_write(enables_value(8'h00));
+      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      ring_read(1'b0);
+      expect_rate(320, $countones(ZERO_UPDATE_LANES[i] & LANE_MASK));
+      ring_read(1'b0);
+    end
+    quiet_port();
+    read_field();
+  endtask
+
+  // An update of all zeros, then one with enables five shifts later. The lanes enabled before are
+  // the other ones, so a value that is dropped like a zero one shows in the rate and the read-back.
+  // Bit 4 alone and bit 0 alone come first, which a zero test that misses one bit would drop. Every
+  // other round checks the old lanes' rate between the two updates, and the rest make two updates
+  // of zeros back to back.
+  localparam logic [7:0] UPDATE_BITS_VALUES [6] = '{8'b10000, 8'b00001, 8'b01000, 8'b00010, 8'b00100, 8'b11111};
+
+  task automatic test_update_bits();
+    logic [7:0] old_enables;
+    logic [7:0] new_enables;
+    logic [71:0] value;
+
+    quiet_port();
+    auto_gap_limit = 0;
+    auto_exception_percent = 10;
+    foreach (UPDATE_BITS_VALUES[i]) begin
+      new_enables = UPDATE_BITS_VALUES[i] & LANE_MASK;
+      old_enables = (new_enables == LANE_MASK) ? one_lane(2) : ~new_enables & LANE_MASK;
+      set_enables(old_enables);
+      auto_traffic = 1'b1;
+
+      // Zeros in bits 4:0 and the new enables in bits 9:5
+      value = enables_value(8'h00);
+      value[9:5] = new_enables[4:0];
+      ring_write(value);
+      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      if (i % 2 == 0) begin
+        ring_wait();
+        expect_rate(320, $countones(old_enables));
+      end else begin
+        ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      end
+      repeat (5) begin
+        ring_push(1'b1, 1'b0, 1'b0, source.word() & 1);
+      end
+      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      ring_wait();
+      cycles(60);
+      expect_rate(320, $countones(new_enables));
+      quiet_port();
+      read_field();
+    end
+  endtask
+
+  // Updates of all zeros around the resets. Zeros shifted in and updates made while ring_rst_n is
+  // low are ignored, so the ring holds its reset value 8'hFF at the first edge that acts after the
+  // release, and an update there copies 5'h1F. An update of zeros after that keeps every lane. With
+  // rst_n held low, one lane is enabled and then zeros are updated, and that lane must be ready at
+  // the release.
+  localparam int ZERO_RESET_PERIODS = 10;
+
+  task automatic test_zero_update_reset();
+    int lane;
+
+    for (int round = 0; round < 2; round++) begin
+      lane = (round == 0) ? TOP_LANE : 0;
+      ready_mode = READY_ALWAYS;
+      auto_gap_limit = 0;
+      auto_exception_percent = 10;
+      auto_traffic = 1'b1;
+      set_enables(one_lane(lane));
+      ring_write(enables_value(8'h00));
+      ring_wait();
+
+      // The queue runs in step with the reset count
+      ring_reset_remaining = ZERO_RESET_PERIODS;
+      for (int k = 0; k < ZERO_RESET_PERIODS + RING_ACTING_EDGE - 1; k++) begin
+        ring_push(k % 2 == 0, 1'b0, k % 2 == 1, 1'b0);
+      end
+      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      ring_read(1'b0);
+      expect_rate(320, LANES);
+
+      ring_write(enables_value(8'h00));
+      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      ring_wait();
+      expect_rate(320, LANES);
+
+      // rst_n low across both updates
+      stop_traffic();
+      clock_reset_remaining = 1_000_000;
+      cycles(10);
+      set_enables(one_lane(lane));
+      set_enables(8'h00);
+      clock_reset_remaining = 0;
+      wait_core_reset();
+      repeat (8) begin
+        send(source.percent(30) ? exception_request() : product_request(), 0);
+      end
+      drain(1000);
+      read_field();
+    end
+  endtask
+
+  // ring_update at the same edge as ring_capture: the capture wins, so the enables stay and the ring
+  // takes the capture. An update of zeros at the same edge as ring_shift wins and keeps the enables,
+  // and the ring does not move, which the full shift-out that follows shows.
+  task automatic test_update_race();
+    logic [7:0] enables;
+
+    auto_gap_limit = 1;
+    auto_exception_percent = 20;
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    auto_traffic = 1'b1;
+    for (int round = 0; round < 2; round++) begin
+      enables = (round == 0) ? TOP_LANE_BIT : other_enables(ring_enables);
+      set_enables(enables);
+
+      // Other enables under the capture
+      ring_write(enables_value(other_enables(enables)));
+      ring_push(1'b0, 1'b1, 1'b1, source.word() & 1);
+      ring_write(enables_value(8'h00));
+
+      // Zeros under the capture, and an update after it copies the captured enables
+      ring_push(1'b0, 1'b1, 1'b1, source.word() & 1);
+      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
+      ring_write(enables_value(8'h00));
+
+      // Zeros with a shift, then all three controls
+      ring_push(1'b1, 1'b0, 1'b1, source.word() & 1);
+      ring_write(enables_value(8'h00));
+      ring_push(1'b1, 1'b1, 1'b1, source.word() & 1);
+      ring_write(enables_value(8'h00));
+      ring_push(1'b1, 1'b0, 1'b1, source.word() & 1);
+      ring_write(enables_value(other_enables(enables)));
+      ring_wait();
+
+      ready_mode = READY_ALWAYS;
+      auto_gap_limit = 0;
+      cycles(60);
+      expect_rate(320, $countones(enables & LANE_MASK));
+      ring_read(1'b0);
+      ready_mode = READY_RANDOM;
+      auto_gap_limit = 1;
+    end
+    quiet_port();
+    read_field();
+  endtask
+
+  // The job counter and zero update tests run in a process of their own, for the same reason as
+  // the exact reads
+  string separate_test = "";
+
+  task automatic run_separate_test(string name);
+    separate_test = name;
+    wait (separate_test == "");
+  endtask
+
+  initial begin
+    forever begin
+      wait (separate_test != "");
+      case (separate_test)
+        "product_count": test_product_count();
+        "count_window": test_count_window();
+        "zero_update": test_zero_update();
+        "update_bits": test_update_bits();
+        "zero_update_reset": test_zero_update_reset();
+        default: test_update_race();
+      endcase
+      separate_test = "";
+    end
+  end
+
   // Common end: idle port, exact counters
   task automatic finish_test();
     auto_traffic = 1'b0;
@@ -2646,6 +2964,8 @@
       "hold_reset_r4": test_hold_reset_r4();
       "review_r": test_review_r();
       "lane_field": test_lane_field();
+      "product_count", "count_window", "zero_update", "update_bits", "zero_update_reset", "update_race":
+        run_separate_test(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
