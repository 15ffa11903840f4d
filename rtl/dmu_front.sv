// Front end: request register, unpack and dispatch.
// An accepted request is registered under the north edge with the lane that the credit logic picked
// for it. The next edge registers the unpacked operands, and the one after hands the job to that lane
// and writes its order-queue entry. A request with a data exception takes no lane, returns its credit
// and enters the order queue with its tag alone.
module dmu_front
  import dmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                scan_en,
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [127:0]                        req_multiplicand,
  input  logic [3:0]                          req_multiplicand_len,
  input  logic [63:0]                         req_multiplier,
  input  logic [2:0]                          req_multiplier_len,
  input  logic [TAG_BITS-1:0]                 req_tag,
  input  logic [LANES-1:0]                    lane_enable,
  input  logic [LANES-1:0]                    slot_release,
  input  logic                                queue_pop,
  output logic [LANES-1:0]                    job_valid,
  output logic [4*MULTIPLICAND_DIGITS-1:0]    job_multiplicand,
  output logic [4*MULTIPLIER_DIGITS-1:0]      job_multiplier,
  output logic                                job_negative,
  output logic [TAG_BITS-1:0]                 job_tag,
  output logic                                queue_push,
  output logic                                queue_exception,
  output logic [LANE_BITS-1:0]                queue_lane,
  output logic [TAG_BITS-1:0]                 queue_tag
);

  logic                                 ready;
  logic [LANE_BITS-1:0]                 pick_lane;
  logic                                 accept;
  logic                                 request_clk;
  logic                                 request_valid;
  logic [127:0]                         request_multiplicand;
  logic [3:0]                           request_multiplicand_length;
  logic [63:0]                          request_multiplier;
  logic [2:0]                           request_multiplier_length;
  logic [TAG_BITS-1:0]                  request_tag;
  logic [LANE_BITS-1:0]                 request_lane;
  logic [4*MULTIPLICAND_DIGITS-5:0]     aligned_multiplicand;
  logic [4*MULTIPLIER_DIGITS-1:0]       aligned_multiplier;
  logic                                 aligned_negative;
  logic                                 aligned_exception;
  logic                                 unpack_clk;
  logic                                 unpack_valid;
  logic [4*MULTIPLICAND_DIGITS-5:0]     unpack_multiplicand;
  logic [4*MULTIPLIER_DIGITS-1:0]       unpack_multiplier;
  logic                                 unpack_negative;
  logic                                 unpack_exception;
  logic [TAG_BITS-1:0]                  unpack_tag;
  logic [LANE_BITS-1:0]                 unpack_lane;

  // Credits and lane pick
  dmu_credit u_credit (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .lane_enable(lane_enable),
    .slot_release(slot_release),
    .incoming(accept),
    .accepted(request_valid),
    .accepted_lane(request_lane),
    .returned(unpack_valid & unpack_exception),
    .returned_lane(unpack_lane),
    .queue_pop(queue_pop),
    .ready(ready),
    .pick_lane(pick_lane)
  );

  // The synchronized reset drops ready as soon as the reset pin is asserted
  assign req_ready = ready & rst_sync_n;
  assign accept = req_valid & req_ready;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  dmu_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_multiplicand <= req_multiplicand;
    request_multiplicand_length <= req_multiplicand_len;
    request_multiplier <= req_multiplier;
    request_multiplier_length <= req_multiplier_len;
    request_tag <= req_tag;
    request_lane <= pick_lane;
  end

  // Unpack
  dmu_unpack u_unpack (
    .multiplicand_field(request_multiplicand),
    .multiplicand_length(request_multiplicand_length),
    .multiplier_field(request_multiplier),
    .multiplier_length(request_multiplier_length),
    .multiplicand(aligned_multiplicand),
    .multiplier(aligned_multiplier),
    .negative(aligned_negative),
    .exception(aligned_exception)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= request_valid;
    end
  end

  dmu_clock_gate u_unpack_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    unpack_multiplicand <= aligned_multiplicand;
    unpack_multiplier <= aligned_multiplier;
    unpack_negative <= aligned_negative;
    unpack_exception <= aligned_exception;
    unpack_tag <= request_tag;
    unpack_lane <= request_lane;
  end

  // Dispatch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_dispatch
    assign job_valid[lane] = unpack_valid & ~unpack_exception & (unpack_lane == LANE_BITS'(lane));
  end

  assign job_multiplicand = {4'h0, unpack_multiplicand};
  assign job_multiplier = unpack_multiplier;
  assign job_negative = unpack_negative;
  assign job_tag = unpack_tag;

  assign queue_push = unpack_valid;
  assign queue_exception = unpack_exception;
  assign queue_lane = unpack_lane;
  assign queue_tag = unpack_tag;

  // Builder spacing seen at the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    for (genvar distance = 1; distance < DISPATCH_SPACING; distance++) begin : g_distance
      assert property (@(posedge clk) disable iff (!rst_sync_n) job_valid[lane] |-> !$past(job_valid[lane], distance))
        else $error("lane %0d dispatched again after %0d cycles", lane, distance);
    end
  end

endmodule
