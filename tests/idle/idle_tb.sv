// Idle activity of a netlist: both clocks running, resets released, no request
`timescale 1ns/1ps

module idle_tb;

  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int SETTLE_RING_CYCLES = 20;

  real clk_period = 1.111;
  int cycles = 2000;
  string vcd_file = "idle.vcd";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic window_done = 1'b0;
  wire         req_ready;
  wire         res_valid;
  wire [191:0] res_product;
  wire         res_zero;
  wire         res_exception;
  wire [5:0]   res_tag;
  wire         ring_out;
  wire [8:0]   scan_out;

  dmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_multiplicand(128'd0),
    .req_multiplicand_len(4'd0),
    .req_multiplier(64'd0),
    .req_multiplier_len(3'd0),
    .req_tag(6'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_product(res_product),
    .res_zero(res_zero),
    .res_exception(res_exception),
    .res_tag(res_tag),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Core clock
  // Each phase is a whole number of picoseconds and the two add up to the period, so that a
  // window of N cycles is exactly N periods long (556 and 555 ps at 1.111 ns).
  int period_ps;
  int high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Sequence
  // Both resets are asserted from the start with the clocks running. The ring reset is released
  // first and the core reset on the next falling core edge, so the lane enables are known when
  // the core leaves reset. The window opens on a core cycle 300 ps after the rising edge, where
  // the registers' outputs have settled and no core edge is near.
  realtime window_start;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (cycles <= 0) begin
      $display("IDLE FAIL cycles must be positive, not %0d", cycles);
      $finish;
    end

    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("resets released at %t", $realtime);

    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
    @(posedge clk);
    #0.3;
    if (res_valid !== 1'b0 || $isunknown(req_ready)) begin
      $display("IDLE FAIL at %t: res_valid is %b and req_ready is %b after reset", $realtime, res_valid,
               req_ready);
    end

    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(0, window_done);
    #(real'(cycles) * period_ps / 1000.0);

    // The marker's change writes the window's end time into the dump
    window_done = 1'b1;
    $dumpflush;
    $display("idle window: %0d core cycles of %0d ps dumped from %t to %t", cycles, period_ps,
             window_start, $realtime);
    $finish;
  end

endmodule
