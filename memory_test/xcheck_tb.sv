// Four-state reset check of the memory test level: no control output or ring test bit is unknown
`timescale 1ns/1ps

module xcheck_tb;

  real clk_period = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 200;
  localparam int REQUESTS = 12;
  localparam int STALL_CYCLES = 2000;
  localparam int RING_BITS = 84;
  localparam int TEST_REQUEST_BIT = 72;
  localparam int TEST_DONE_BIT = 73;
  localparam int TEST_POLLS = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [127:0] req_multiplicand = '0;
  logic [3:0]   req_multiplicand_len = '0;
  logic [63:0]  req_multiplier = '0;
  logic [2:0]   req_multiplier_len = '0;
  logic [5:0]   req_tag = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [191:0] res_product;
  wire          res_zero;
  wire          res_exception;
  wire  [5:0]   res_tag;
  logic         ring_in = 1'b0;
  wire          ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  wire  [8:0]   scan_out;

  dmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_multiplicand(req_multiplicand),
    .req_multiplicand_len(req_multiplicand_len),
    .req_multiplier(req_multiplier),
    .req_multiplier_len(req_multiplier_len),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_product(res_product),
    .res_zero(res_zero),
    .res_exception(res_exception),
    .res_tag(res_tag),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Core clock, at a grade's period when +period_ns is given
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Which domains have seen their reset
  bit core_known = 0;
  bit ring_known = 0;
  int errors = 0;
  int results = 0;

  // Each kind of failure is printed when first seen and counted
  int failures [string];
  real last_seen [string];

  task automatic error(string kind, string message);
    errors++;
    if (!failures.exists(kind)) begin
      failures[kind] = 0;
      $display("XCHECK FAIL at %t: %s", $realtime, message);
    end
    failures[kind]++;
    last_seen[kind] = $realtime;
  endtask

  // Output checks, half a cycle after each edge
  always @(negedge clk) begin
    if (core_known) begin
      if ($isunknown(req_ready)) error("req_ready", $sformatf("req_ready is %b", req_ready));
      if ($isunknown(res_valid)) error("res_valid", $sformatf("res_valid is %b", res_valid));
      if ($isunknown(res_zero)) error("res_zero", $sformatf("res_zero is %b", res_zero));
      if ($isunknown(res_exception)) error("res_exception", $sformatf("res_exception is %b", res_exception));
      if (res_valid === 1'b1 && $isunknown(res_tag)) begin
        error("res_tag", $sformatf("res_tag is %b while res_valid", res_tag));
      end
      if (res_valid === 1'b1 && $isunknown(res_product)) begin
        error("res_product", "res_product has unknown bits while res_valid");
      end
    end
    if (res_valid === 1'b1 && res_ready) begin
      results++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_known && $isunknown(ring_out)) begin
      error("ring_out", $sformatf("ring_out is %b", ring_out));
    end
  end

  // Resets
  // Each reset is held for RESET_CYCLES of its own clock with the clock running, then released
  // on a falling edge.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_known = 1;
    $display("rst_n released at %t", $realtime);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_known = 1;
    $display("ring_rst_n released at %t", $realtime);
  endtask

  // Traffic
  // One-digit operands with a plus sign, and every fourth request with an invalid sign so that
  // exception results go out too.
  task automatic send_requests(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      req_valid = 1'b1;
      req_multiplicand = {4'($urandom_range(9)), 4'hC, 120'($urandom)};
      req_multiplicand_len = 4'd0;
      req_multiplier = {4'($urandom_range(9)), (index % 4 == 3) ? 4'h3 : 4'hD, 56'($urandom)};
      req_multiplier_len = 3'd0;
      req_tag = 6'(index);
      @(posedge clk);
      for (int wait_cycles = 0; req_ready !== 1'b1; wait_cycles++) begin
        if (wait_cycles == STALL_CYCLES) begin
          error("stall", $sformatf("req_ready is %b for %0d cycles", req_ready, STALL_CYCLES));
          req_valid = 1'b0;
          return;
        end
        @(posedge clk);
      end
      #(clk_period / 4);
      req_valid = 1'b0;
    end
  endtask

  task automatic ring_traffic();
    @(negedge ring_clk);
    ring_shift = 1'b1;
    for (int index = 0; index < RING_BITS + 8; index++) begin
      ring_in = 1'($urandom);
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    repeat (RING_BITS + 8) @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  // Memory test
  // The ring is written with bit 72 set and every lane enabled, then captured and read until bit
  // 73 reads 1, and written with bit 72 clear. Every capture's test bits, 83:72, must be known.
  task automatic ring_write(logic [RING_BITS-1:0] value);
    @(negedge ring_clk);
    ring_shift = 1'b1;
    for (int index = 0; index < RING_BITS; index++) begin
      ring_in = value[index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_read(output logic [RING_BITS-1:0] bits);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int index = 0; index < RING_BITS; index++) begin
      bits[index] = ring_out;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  task automatic memory_test();
    logic [RING_BITS-1:0] value;
    logic [RING_BITS-1:0] bits;
    bit done;

    value = '0;
    value[4:0] = 5'h1F;
    value[TEST_REQUEST_BIT] = 1'b1;
    ring_write(value);
    done = 0;
    for (int poll = 0; poll < TEST_POLLS && !done; poll++) begin
      ring_read(bits);
      if ($isunknown(bits[RING_BITS-1:TEST_REQUEST_BIT])) begin
        error("ring_test", $sformatf("capture reads ring bits 83:72 as %b", bits[RING_BITS-1:TEST_REQUEST_BIT]));
      end
      done = bits[TEST_DONE_BIT] === 1'b1;
    end
    if (!done) begin
      error("memory_test", $sformatf("bit 73 not read as 1 in %0d captures", TEST_POLLS));
    end else begin
      $display("memory test done, fail flags %b", bits[RING_BITS-1:TEST_DONE_BIT+1]);
    end
    value[TEST_REQUEST_BIT] = 1'b0;
    ring_write(value);
    ring_read(bits);
    if ($isunknown(bits[RING_BITS-1:TEST_REQUEST_BIT])) begin
      error("ring_test", $sformatf("capture reads ring bits 83:72 as %b", bits[RING_BITS-1:TEST_REQUEST_BIT]));
    end
  endtask

  // Power-up with the core reset first
  // rst_n is asserted first and held until the ring reset has acted, as the specification's
  // power-up rule asks, so the lane enables are known when the core domain leaves reset.
  task automatic power_up_core_first();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_known = 1;
    $display("rst_n released at %t", $realtime);
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_known = 1;
    $display("ring_rst_n released at %t", $realtime);
  endtask

  // res_ready toggles so that results wait in the output register now and then
  always @(negedge clk) begin
    res_ready <= ($urandom_range(3) != 0);
  end

  // Sequence
  // From the unknown start, each reset alone, then each reset alone again in mid-traffic.
  initial begin
    string first;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("first=%s", first)) begin
      first = "core";
    end
    $display("start from unknown state, %s reset first", first);

    repeat (5) @(negedge ring_clk);
    if (first == "overlap") begin
      power_up_core_first();
    end else if (first == "core") begin
      core_reset();
      repeat (SETTLE_CYCLES) @(negedge clk);
      ring_reset();
    end else begin
      ring_reset();
      repeat (SETTLE_CYCLES) @(negedge clk);
      core_reset();
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    memory_test();

    fork
      send_requests(REQUESTS);
      ring_traffic();
    join
    repeat (SETTLE_CYCLES) @(negedge clk);

    fork
      send_requests(REQUESTS);
      begin
        repeat (40) @(negedge clk);
        core_reset();
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);

    fork
      send_requests(REQUESTS);
      begin
        repeat (20) @(negedge clk);
        ring_reset();
        ring_traffic();
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);

    if (results == 0) begin
      error("results", "no result left the unit");
    end
    $display("%0d results delivered", results);
    foreach (failures[kind]) begin
      $display("%s failed in %0d samples, last at %t", kind, failures[kind], last_seen[kind]);
    end
    $display("XCHECK %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
