// Table reads against the nonzero multiplier digits of the accepted requests

package dmu_read_check_pkg;

  int reads = 0;
  int stray_reads = 0;
  int unknown_enables = 0;
  logic [5:0] stray_address = '0;
  bit watched = 1'b0;

  function automatic void note_read(logic enable, logic [5:0] address);
    if ($isunknown(enable)) begin
      unknown_enables++;
    end else if (enable) begin
      reads++;
      if ($isunknown(address) || address[3:0] == 4'd0 || address[3:0] > 4'd9) begin
        stray_reads++;
        stray_address = address;
      end
    end
  endfunction

endpackage

// Read port of one macro
module dmu_read_probe (
  input logic       rclk,
  input logic       ren_in,
  input logic [5:0] raddr_in
);

  always @(posedge rclk) begin
    dmu_read_check_pkg::note_read(ren_in, raddr_in);
  end

  final begin
    if (!dmu_read_check_pkg::watched) begin
      $error("BENCH FAIL: table reads counted but never checked");
    end
  end

endmodule

// Request and result ports of the unit
module dmu_read_check (
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic         req_ready,
  input logic [127:0] req_multiplicand,
  input logic [3:0]   req_multiplicand_len,
  input logic [63:0]  req_multiplier,
  input logic [2:0]   req_multiplier_len,
  input logic         res_valid,
  input logic         res_ready
);

  import dmu_model_pkg::*;

  // Both macros of a lane take every read
  localparam int MACROS_PER_READ = 2;

  int job_reads [$];
  int accepted_reads = 0;
  int delivered_reads = 0;
  int edge_count = 0;
  bit in_reset = 1'b0;
  bit was_in_reset = 1'b0;
  bit failed = 1'b0;

  function automatic int expected_reads();
    digit_array_t multiplicand_digits;
    digit_array_t multiplier_digits;
    bit minus;
    bit valid;
    int count;

    valid = unpack_field(req_multiplicand, int'(req_multiplicand_len) + 1, multiplicand_digits, minus);
    valid &= unpack_field({req_multiplier, 64'd0}, int'(req_multiplier_len) + 1, multiplier_digits, minus);
    if (!valid) begin
      return 0;
    end
    count = 0;
    for (int i = 0; i < 15; i++) begin
      if (multiplier_digits[i] != 0) begin
        count++;
      end
    end
    return MACROS_PER_READ * count;
  endfunction

  task automatic report(string message);
    if (!failed) begin
      failed = 1'b1;
      $error("BENCH FAIL: table reads at clk edge %0d: %s", edge_count, message);
    end
  endtask

  // Port transfers
  always @(posedge clk) begin
    edge_count++;
    was_in_reset = in_reset;
    in_reset = !rst_n;
    if (rst_n) begin
      if (req_valid && req_ready === 1'b1) begin
        job_reads.push_back(expected_reads());
        accepted_reads += job_reads[$];
      end
      if (res_valid === 1'b1 && res_ready && job_reads.size() > 0) begin
        delivered_reads += job_reads.pop_front();
      end
    end
  end

  // Counts, once the macros have taken the edge
  // A read at the first edge of a reset belongs to a dropped job and is not counted. From the second
  // edge of a reset on, the lanes are cleared and no read may come.
  always @(negedge clk) begin
    if (in_reset) begin
      if (was_in_reset && dmu_read_check_pkg::reads > 0) begin
        report($sformatf("%0d reads with rst_n low since the previous edge", dmu_read_check_pkg::reads));
      end
      job_reads.delete();
      accepted_reads = 0;
      delivered_reads = 0;
      dmu_read_check_pkg::reads = 0;
      dmu_read_check_pkg::stray_reads = 0;
      dmu_read_check_pkg::unknown_enables = 0;
    end else begin
      dmu_read_check_pkg::watched = 1'b1;
      if (dmu_read_check_pkg::unknown_enables > 0) begin
        report("read enable unknown");
      end else if (dmu_read_check_pkg::stray_reads > 0) begin
        report($sformatf("read of word %0d of slot %0d, which holds no multiple",
                         dmu_read_check_pkg::stray_address[3:0], dmu_read_check_pkg::stray_address[5:4]));
      end else if (dmu_read_check_pkg::reads > accepted_reads) begin
        report($sformatf("%0d macro reads, more than the %0d of the accepted requests' nonzero multiplier digits",
                         dmu_read_check_pkg::reads, accepted_reads));
      end else if (dmu_read_check_pkg::reads < delivered_reads) begin
        report($sformatf("%0d macro reads, fewer than the %0d of the delivered results' nonzero multiplier digits",
                         dmu_read_check_pkg::reads, delivered_reads));
      end
    end
  end

endmodule

bind fakeregfile_64x64 dmu_read_probe u_read_probe (
  .rclk(rclk),
  .ren_in(ren_in),
  .raddr_in(raddr_in)
);

bind dmu dmu_read_check u_read_check (
  .clk(clk),
  .rst_n(rst_n),
  .req_valid(req_valid),
  .req_ready(req_ready),
  .req_multiplicand(req_multiplicand),
  .req_multiplicand_len(req_multiplicand_len),
  .req_multiplier(req_multiplier),
  .req_multiplier_len(req_multiplier_len),
  .res_valid(res_valid),
  .res_ready(res_ready)
);
