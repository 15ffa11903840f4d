// Result counters and their handshake toward the configuration ring.
// Two wrapping counters count the results delivered and those among them with a data exception. A
// four-phase request and acknowledge handshake hands a copy of both to the ring clock. The holding
// register is loaded only while the request and the synchronized acknowledge are both low, so it is
// stable for the whole of every copy.
module dmu_counters
  import dmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,
  input  logic                    delivered,
  input  logic                    delivered_exception,
  input  logic                    acknowledge,
  output logic                    request,
  output logic [COUNTER_BITS-1:0] held_jobs,
  output logic [COUNTER_BITS-1:0] held_exceptions
);

  localparam int RESTART_BITS = index_bits(HANDSHAKE_RESTART_CYCLES) + 1;

  logic                    delivered_seen;
  logic                    exception_seen;
  logic                    jobs_clk;
  logic                    exceptions_clk;
  logic [COUNTER_BITS-1:0] jobs;
  logic [COUNTER_BITS-1:0] exceptions;
  logic [RESTART_BITS-1:0] restart_wait;
  logic                    restart_done;
  logic                    acknowledge_sync;
  logic                    load_hold;
  logic                    hold_clk;

  // Delivered results, registered off the result port
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      delivered_seen <= 1'b0;
      exception_seen <= 1'b0;
    end else begin
      delivered_seen <= delivered;
      exception_seen <= delivered_exception;
    end
  end

  // Job counter
  dmu_clock_gate u_jobs_gate (
    .clk(clk),
    .enable(delivered_seen | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(jobs_clk)
  );

  always_ff @(posedge jobs_clk) begin
    if (!rst_sync_n) begin
      jobs <= '0;
    end else begin
      jobs <= jobs + 1'b1;
    end
  end

  // Exception counter
  dmu_clock_gate u_exceptions_gate (
    .clk(clk),
    .enable(exception_seen | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(exceptions_clk)
  );

  always_ff @(posedge exceptions_clk) begin
    if (!rst_sync_n) begin
      exceptions <= '0;
    end else begin
      exceptions <= exceptions + 1'b1;
    end
  end

  // Restart delay
  // After a core reset the ring side may still be copying the holding register from before it.
  // Waiting 64 cycles, more than six ring clock periods, lets that copy end before the register changes.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      restart_wait <= '0;
    end else if (!restart_done) begin
      restart_wait <= restart_wait + 1'b1;
    end
  end

  assign restart_done = restart_wait[RESTART_BITS-1];

  // Handshake
  dmu_sync u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  assign load_hold = restart_done & ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request <= 1'b0;
    end else if (load_hold) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Holding register
  dmu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load_hold),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_jobs <= jobs;
    held_exceptions <= exceptions;
  end

endmodule
