diff -ru a/rtl/dmu.sv b/rtl/dmu.sv
--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -62,6 +62,8 @@
   logic                                    counter_acknowledge;
   logic [COUNTER_BITS-1:0]                 held_jobs;
   logic [COUNTER_BITS-1:0]                 held_exceptions;
+  logic [LANE_BITS-1:0]                    result_lane;
+  logic [LANE_BITS-1:0]                    held_lane;
 
   // Reset synchronizers
   dmu_reset_sync u_reset_sync (
@@ -169,7 +171,8 @@
     .res_product(res_product),
     .res_zero(res_zero),
     .res_exception(res_exception),
-    .res_tag(res_tag)
+    .res_tag(res_tag),
+    .output_lane(result_lane)
   );
 
   // Result counters
@@ -179,10 +182,12 @@
     .scan_en(scan_en),
     .delivered(res_valid & res_ready),
     .delivered_exception(res_valid & res_ready & res_exception),
+    .delivered_lane(result_lane),
     .acknowledge(counter_acknowledge),
     .request(counter_request),
     .held_jobs(held_jobs),
-    .held_exceptions(held_exceptions)
+    .held_exceptions(held_exceptions),
+    .held_lane(held_lane)
   );
 
   // Configuration ring
@@ -199,6 +204,7 @@
     .acknowledge(counter_acknowledge),
     .held_jobs(held_jobs),
     .held_exceptions(held_exceptions),
+    .held_lane(held_lane),
     .lane_enable(ring_lane_enable)
   );
 
diff -ru a/rtl/dmu_collector.sv b/rtl/dmu_collector.sv
--- a/rtl/dmu_collector.sv
+++ b/rtl/dmu_collector.sv
@@ -24,7 +24,8 @@
   output logic [4*PRODUCT_DIGITS+3:0]                res_product,
   output logic                                       res_zero,
   output logic                                       res_exception,
-  output logic [TAG_BITS-1:0]                        res_tag
+  output logic [TAG_BITS-1:0]                        res_tag,
+  output logic [LANE_BITS-1:0]                       output_lane
 );
 
   logic [LANES-1:0]                select;
@@ -87,6 +88,7 @@
     output_digits <= digits_next;
     output_negative <= negative_next;
     res_tag <= head_tag;
+    output_lane <= head_lane;
   end
 
   always_ff @(posedge output_clk) begin
diff -ru a/rtl/dmu_counters.sv b/rtl/dmu_counters.sv
--- a/rtl/dmu_counters.sv
+++ b/rtl/dmu_counters.sv
@@ -1,8 +1,9 @@
 // Result counters and their handshake toward the configuration ring.
-// Two wrapping counters count the results delivered and those among them with a data exception. A
-// four-phase request and acknowledge handshake hands a copy of both to the ring clock. The holding
-// register is loaded only while the request and the synchronized acknowledge are both low, so it is
-// stable for the whole of every copy.
+// Two wrapping counters count the results delivered and those among them with a data exception, and
+// a lane register keeps the lane of the last product, loaded at the edge at which the job counter
+// counts it. A four-phase request and acknowledge handshake hands a copy of all three to the ring
+// clock. The holding register is loaded only while the request and the synchronized acknowledge are
+// both low, so it is stable for the whole of every copy.
 module dmu_counters
   import dmu_pkg::*;
 (
@@ -11,16 +12,20 @@
   input  logic                    scan_en,
   input  logic                    delivered,
   input  logic                    delivered_exception,
+  input  logic [LANE_BITS-1:0]     delivered_lane,
   input  logic                    acknowledge,
   output logic                    request,
   output logic [COUNTER_BITS-1:0] held_jobs,
-  output logic [COUNTER_BITS-1:0] held_exceptions
+  output logic [COUNTER_BITS-1:0] held_exceptions,
+  output logic [LANE_BITS-1:0]    held_lane
 );
 
   localparam int RESTART_BITS = index_bits(HANDSHAKE_RESTART_CYCLES) + 1;
 
   logic                    delivered_seen;
   logic                    exception_seen;
+  logic [LANE_BITS-1:0]    lane_seen;
+  logic [LANE_BITS-1:0]    last_lane;
   logic                    jobs_clk;
   logic                    exceptions_clk;
   logic [COUNTER_BITS-1:0] jobs;
@@ -42,6 +47,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    lane_seen <= delivered_lane;
+  end
+
   // Job counter
   dmu_clock_gate u_jobs_gate (
     .clk(clk),
@@ -58,6 +67,17 @@
     end
   end
 
+  // Lane of the last product
+  // It shares the job counter's gate, so that it moves at the edge that counts the product. The
+  // reset value 7 names no lane.
+  always_ff @(posedge jobs_clk) begin
+    if (!rst_sync_n) begin
+      last_lane <= '1;
+    end else if (!exception_seen) begin
+      last_lane <= lane_seen;
+    end
+  end
+
   // Exception counter
   dmu_clock_gate u_exceptions_gate (
     .clk(clk),
@@ -117,6 +137,7 @@
   always_ff @(posedge hold_clk) begin
     held_jobs <= jobs;
     held_exceptions <= exceptions;
+    held_lane <= last_lane;
   end
 
 endmodule
diff -ru a/rtl/dmu_ring.sv b/rtl/dmu_ring.sv
--- a/rtl/dmu_ring.sv
+++ b/rtl/dmu_ring.sv
@@ -1,7 +1,8 @@
 // Configuration ring on the ring clock.
 // A 72-bit shift register moves toward ring_out, with ring_in entering the top bit. A capture loads the
-// lane enables and the latest counter snapshot into it, and an update copies its enable field into the
-// enable register. The snapshot register copies the core's holding register once per handshake.
+// lane enables and the latest counter snapshot, with the lane of the last product, into it, and an
+// update copies its enable bits into the enable register. The snapshot register copies the core's
+// holding register once per handshake.
 module dmu_ring
   import dmu_pkg::*;
 (
@@ -17,20 +18,23 @@
   output logic                    acknowledge,
   input  logic [COUNTER_BITS-1:0] held_jobs,
   input  logic [COUNTER_BITS-1:0] held_exceptions,
+  input  logic [LANE_BITS-1:0]    held_lane,
   output logic [LANES-1:0]        lane_enable
 );
 
-  // Lanes enabled and the unused enable bits clear, as a capture would read them
-  localparam logic [ENABLE_FIELD_BITS-1:0] ENABLE_RESET = ENABLE_FIELD_BITS'({LANES{1'b1}});
+  // Lanes enabled and no lane yet in the lane field, as a capture would read them
+  localparam int ENABLE_BITS = ENABLE_FIELD_BITS - LANE_BITS;
+  localparam logic [ENABLE_FIELD_BITS-1:0] LOW_FIELD_RESET = {{LANE_BITS{1'b1}}, ENABLE_BITS'({LANES{1'b1}})};
 
   logic                         request_sync;
   logic                         copy;
   logic                         snapshot_clk;
   logic [COUNTER_BITS-1:0]      snapshot_jobs;
   logic [COUNTER_BITS-1:0]      snapshot_exceptions;
+  logic [LANE_BITS-1:0]         snapshot_lane;
   logic                         shift_clk;
   logic [RING_BITS-1:0]         ring_data;
-  logic [ENABLE_FIELD_BITS-1:0] enable_field;
+  logic [ENABLE_FIELD_BITS-1:0] low_field;
 
   // Handshake
   dmu_sync u_request_sync (
@@ -61,15 +65,17 @@
     if (!ring_rst_sync_n) begin
       snapshot_jobs <= '0;
       snapshot_exceptions <= '0;
+      snapshot_lane <= '1;
     end else begin
       snapshot_jobs <= held_jobs;
       snapshot_exceptions <= held_exceptions;
+      snapshot_lane <= held_lane;
     end
   end
 
   // Shift register
   // Capture wins over update and update over shift, and update leaves the shift register as it is.
-  assign enable_field = ENABLE_FIELD_BITS'(lane_enable);
+  assign low_field = {snapshot_lane, ENABLE_BITS'(lane_enable)};
 
   dmu_clock_gate u_shift_gate (
     .clk(ring_clk),
@@ -80,9 +86,9 @@
 
   always_ff @(posedge shift_clk) begin
     if (!ring_rst_sync_n) begin
-      ring_data <= RING_BITS'(ENABLE_RESET);
+      ring_data <= RING_BITS'(LOW_FIELD_RESET);
     end else if (ring_capture) begin
-      ring_data <= {snapshot_exceptions, snapshot_jobs, enable_field};
+      ring_data <= {snapshot_exceptions, snapshot_jobs, low_field};
     end else begin
       ring_data <= {ring_in, ring_data[RING_BITS-1:1]};
     end
@@ -102,7 +108,7 @@
   // Checks
   // The holding registers stay still from the request's arrival until the synchronized request falls.
   // Simulation has no delays, so a load in that window shows here rather than as a torn copy.
-  hold_stable_check : assert property (@(posedge ring_clk) disable iff (!ring_rst_sync_n) request_sync |-> $stable({held_jobs, held_exceptions}))
+  hold_stable_check : assert property (@(posedge ring_clk) disable iff (!ring_rst_sync_n) request_sync |-> $stable({held_jobs, held_exceptions, held_lane}))
     else $error("counter holding register changed while the ring side may copy it");
 
 endmodule
