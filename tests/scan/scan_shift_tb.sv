// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 2048;
  localparam int MARKER = MAX_LENGTH;
  localparam int CYCLES = 2 * MAX_LENGTH + 64;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

  dmu dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_multiplicand('0),
    .req_multiplicand_len('0),
    .req_multiplier('0),
    .req_multiplier_len('0),
    .req_tag('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_product(),
    .res_zero(),
    .res_exception(),
    .res_tag(),
    .ring_in(1'b0),
    .ring_out(),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 100 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // Pattern: zeros to flush, one marker bit, then a different LFSR sequence on each chain
  initial begin
    logic [15:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < MARKER) begin
          sent[cycle][chain] = 1'b0;
        end else if (cycle == MARKER) begin
          sent[cycle][chain] = 1'b1;
        end else begin
          sent[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end
      end
    end
  end

  // Shift
  // Inputs change and outputs are sampled on the falling edge, half a cycle from both clocks.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end
    check();
    $finish;
  end

  // Length and polarity
  // After the zero flush the output shows the chain's polarity. The marker, captured at edge
  // MARKER, appears LENGTH samples later, and the rest of the pattern must follow it unchanged.
  task automatic check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic polarity;
      int length;
      int mismatches;

      polarity = seen[MARKER][chain];
      if ($isunknown(polarity)) begin
        $display("SCAN FAIL chain %0d output is %b after %0d zeros", chain, polarity, MARKER);
        failures++;
        continue;
      end

      length = -1;
      for (int cycle = MARKER + 1; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== polarity) begin
          length = cycle - MARKER;
          break;
        end
      end
      if (length < 1 || length > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d shows no marker within %0d cycles", chain, MAX_LENGTH);
        failures++;
        continue;
      end

      mismatches = 0;
      for (int cycle = MARKER; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ polarity)) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ from the pattern", chain, mismatches, CYCLES - MARKER);
        failures++;
      end
      $display("chain %0d length %0d %s", chain, length, polarity ? "inverting" : "true");
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
  endtask

  // Watchdog
  initial begin
    #(PERIOD * (CYCLES + 100));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
