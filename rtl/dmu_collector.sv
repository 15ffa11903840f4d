// Collector and result register above the south edge.
// The order-queue head names either a lane or a data exception. Once that lane's result register is
// full, or at once for an exception, the head moves into the output register whenever the output
// register is empty or is being read. An exception leaves an all-zero product.
module dmu_collector
  import dmu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_sync_n,
  input  logic                                       scan_en,
  input  logic                                       head_valid,
  input  logic                                       head_exception,
  input  logic [LANE_BITS-1:0]                       head_lane,
  input  logic [TAG_BITS-1:0]                        head_tag,
  output logic                                       pop,
  input  logic [LANES-1:0]                           result_full,
  input  logic [LANES-1:0][4*PRODUCT_DIGITS-1:0]     result_digits,
  input  logic [LANES-1:0]                           result_negative,
  input  logic [LANES-1:0]                           result_zero,
  input  logic [LANES-1:0][TAG_BITS-1:0]             result_tag,
  output logic [LANES-1:0]                           result_take,
  output logic                                       res_valid,
  input  logic                                       res_ready,
  output logic [4*PRODUCT_DIGITS+3:0]                res_product,
  output logic                                       res_zero,
  output logic                                       res_exception,
  output logic [TAG_BITS-1:0]                        res_tag
);

  logic [LANES-1:0]                select;
  logic                            head_ready;
  logic                            output_free;
  logic                            load;
  logic [4*PRODUCT_DIGITS-1:0]     digits_next;
  logic                            negative_next;
  logic                            zero_next;
  logic                            output_clk;
  logic                            output_enable;
  logic                            output_valid;
  logic [4*PRODUCT_DIGITS-1:0]     output_digits;
  logic                            output_negative;
  logic [3:0]                      sign;

  // Head selection
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign select[lane] = ~head_exception & (head_lane == LANE_BITS'(lane));
  end

  assign head_ready = head_exception | (|(select & result_full));
  assign output_free = ~output_valid | res_ready;
  assign load = head_valid & head_ready & output_free;
  assign pop = load;
  assign result_take = select & {LANES{load}};

  // Product multiplexer, all zero for an exception
  always_comb begin
    digits_next = '0;
    negative_next = 1'b0;
    zero_next = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      digits_next = digits_next | (result_digits[lane] & {4*PRODUCT_DIGITS{select[lane]}});
      negative_next = negative_next | (result_negative[lane] & select[lane]);
      zero_next = zero_next | (result_zero[lane] & select[lane]);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= load | (output_valid & ~res_ready);
    end
  end

  // The flags are control outputs, so the reset clears them through the same gate
  assign output_enable = load | ~rst_sync_n;

  dmu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_digits <= digits_next;
    output_negative <= negative_next;
    res_tag <= head_tag;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_sync_n) begin
      res_zero <= 1'b0;
      res_exception <= 1'b0;
    end else begin
      res_zero <= zero_next;
      res_exception <= head_exception;
    end
  end

  // Sign C or D, and an all-zero product for an exception
  assign sign = (output_negative ? SIGN_MINUS : SIGN_PLUS) & {4{~res_exception}};
  assign res_product = {output_digits, sign};
  assign res_valid = output_valid & rst_sync_n;

  // The lane returns the tag of the job that the queue names
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_sync_n) result_take[lane] |-> result_tag[lane] == head_tag)
      else $error("lane %0d result out of order", lane);
  end

endmodule
