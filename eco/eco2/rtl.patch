diff -ru a/rtl/dmu_counters.sv b/rtl/dmu_counters.sv
--- a/rtl/dmu_counters.sv
+++ b/rtl/dmu_counters.sv
@@ -1,6 +1,6 @@
 // Result counters and their handshake toward the configuration ring.
-// Two wrapping counters count the results delivered and those among them with a data exception, and
-// a lane register keeps the lane of the last product, loaded at the edge at which the job counter
+// Two wrapping counters count the products delivered and the results with a data exception, and a
+// lane register keeps the lane of the last product, loaded at the edge at which the job counter
 // counts it. A four-phase request and acknowledge handshake hands a copy of all three to the ring
 // clock. The holding register is loaded only while the request and the synchronized acknowledge are
 // both low, so it is stable for the whole of every copy.
@@ -52,9 +52,10 @@
   end
 
   // Job counter
+  // Products only, so that the job and exception counts add up to the results delivered.
   dmu_clock_gate u_jobs_gate (
     .clk(clk),
-    .enable(delivered_seen | ~rst_sync_n),
+    .enable((delivered_seen & ~exception_seen) | ~rst_sync_n),
     .test_enable(scan_en),
     .gated_clk(jobs_clk)
   );
diff -ru a/rtl/dmu_ring.sv b/rtl/dmu_ring.sv
--- a/rtl/dmu_ring.sv
+++ b/rtl/dmu_ring.sv
@@ -1,8 +1,8 @@
 // Configuration ring on the ring clock.
 // A 72-bit shift register moves toward ring_out, with ring_in entering the top bit. A capture loads the
 // lane enables and the latest counter snapshot, with the lane of the last product, into it, and an
-// update copies its enable bits into the enable register. The snapshot register copies the core's
-// holding register once per handshake.
+// update copies its enable bits into the enable register unless all of them are zero. The snapshot
+// register copies the core's holding register once per handshake.
 module dmu_ring
   import dmu_pkg::*;
 (
@@ -97,10 +97,11 @@
   assign ring_out = ring_data[0];
 
   // Enable register
+  // An update of all zeros is dropped: with no lane enabled the unit would accept no request.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_sync_n) begin
       lane_enable <= '1;
-    end else if (ring_update & ~ring_capture) begin
+    end else if (ring_update & ~ring_capture & (|ring_data[LANES-1:0])) begin
       lane_enable <= ring_data[LANES-1:0];
     end
   end
