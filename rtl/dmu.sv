// Decimal multiply unit.
// Requests are unpacked in the front end and handed to one of the lanes, each of which multiplies
// one packed-decimal operand pair at a time from a table of the multiplicand's multiples. The order
// queue keeps acceptance order, and the collector returns every result in that order. The lane enables
// and the result counters are reached through the configuration ring on its own clock.
module dmu
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_multiplicand,
  input  logic [3:0]   req_multiplicand_len,
  input  logic [63:0]  req_multiplier,
  input  logic [2:0]   req_multiplier_len,
  input  logic [5:0]   req_tag,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [191:0] res_product,
  output logic         res_zero,
  output logic         res_exception,
  output logic [5:0]   res_tag,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                                    rst_sync_n;
  logic                                    ring_rst_sync_n;
  logic [LANES-1:0]                        ring_lane_enable;
  logic [LANES-1:0]                        lane_enable;
  logic [LANES-1:0]                        job_valid;
  logic [4*MULTIPLICAND_DIGITS-1:0]        job_multiplicand;
  logic [4*MULTIPLIER_DIGITS-1:0]          job_multiplier;
  logic                                    job_negative;
  logic [TAG_BITS-1:0]                     job_tag;
  logic [LANES-1:0]                        slot_release;
  logic [LANES-1:0]                        result_full;
  logic [LANES-1:0][4*PRODUCT_DIGITS-1:0]  result_digits;
  logic [LANES-1:0]                        result_negative;
  logic [LANES-1:0]                        result_zero;
  logic [LANES-1:0][TAG_BITS-1:0]          result_tag;
  logic [LANES-1:0]                        result_take;
  logic                                    queue_push;
  logic                                    queue_exception;
  logic [LANE_BITS-1:0]                    queue_lane;
  logic [TAG_BITS-1:0]                     queue_tag;
  logic                                    queue_pop;
  logic                                    head_valid;
  logic                                    head_exception;
  logic [LANE_BITS-1:0]                    head_lane;
  logic [TAG_BITS-1:0]                     head_tag;
  logic                                    counter_request;
  logic                                    counter_acknowledge;
  logic [COUNTER_BITS-1:0]                 held_jobs;
  logic [COUNTER_BITS-1:0]                 held_exceptions;

  // Reset synchronizers
  dmu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  dmu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_sync_n(ring_rst_sync_n)
  );

  // Lane enables into the core clock, one synchronizer a bit
  for (genvar lane = 0; lane < LANES; lane++) begin : g_enable_sync
    dmu_sync u_sync (
      .clk(clk),
      .data_in(ring_lane_enable[lane]),
      .data_out(lane_enable[lane])
    );
  end

  // Front end
  dmu_front u_front (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_multiplicand(req_multiplicand),
    .req_multiplicand_len(req_multiplicand_len),
    .req_multiplier(req_multiplier),
    .req_multiplier_len(req_multiplier_len),
    .req_tag(req_tag),
    .lane_enable(lane_enable),
    .slot_release(slot_release),
    .queue_pop(queue_pop),
    .job_valid(job_valid),
    .job_multiplicand(job_multiplicand),
    .job_multiplier(job_multiplier),
    .job_negative(job_negative),
    .job_tag(job_tag),
    .queue_push(queue_push),
    .queue_exception(queue_exception),
    .queue_lane(queue_lane),
    .queue_tag(queue_tag)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dmu_lane u_lane (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .job_valid(job_valid[lane]),
      .job_multiplicand(job_multiplicand),
      .job_multiplier(job_multiplier),
      .job_negative(job_negative),
      .job_tag(job_tag),
      .slot_release(slot_release[lane]),
      .result_full(result_full[lane]),
      .result_digits(result_digits[lane]),
      .result_negative(result_negative[lane]),
      .result_zero(result_zero[lane]),
      .result_tag(result_tag[lane]),
      .result_take(result_take[lane])
    );
  end

  // Order queue
  dmu_order_queue u_order_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_exception(queue_exception),
    .push_lane(queue_lane),
    .push_tag(queue_tag),
    .pop(queue_pop),
    .head_valid(head_valid),
    .head_exception(head_exception),
    .head_lane(head_lane),
    .head_tag(head_tag)
  );

  // Collector and result register
  dmu_collector u_collector (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_exception(head_exception),
    .head_lane(head_lane),
    .head_tag(head_tag),
    .pop(queue_pop),
    .result_full(result_full),
    .result_digits(result_digits),
    .result_negative(result_negative),
    .result_zero(result_zero),
    .result_tag(result_tag),
    .result_take(result_take),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_product(res_product),
    .res_zero(res_zero),
    .res_exception(res_exception),
    .res_tag(res_tag)
  );

  // Result counters
  dmu_counters u_counters (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .delivered(res_valid & res_ready),
    .delivered_exception(res_valid & res_ready & res_exception),
    .acknowledge(counter_acknowledge),
    .request(counter_request),
    .held_jobs(held_jobs),
    .held_exceptions(held_exceptions)
  );

  // Configuration ring
  dmu_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .request(counter_request),
    .acknowledge(counter_acknowledge),
    .held_jobs(held_jobs),
    .held_exceptions(held_exceptions),
    .lane_enable(ring_lane_enable)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
