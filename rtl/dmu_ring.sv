// Configuration ring on the ring clock.
// A 72-bit shift register moves toward ring_out, with ring_in entering the top bit. A capture loads the
// lane enables and the latest counter snapshot into it, and an update copies its enable field into the
// enable register. The snapshot register copies the core's holding register once per handshake.
module dmu_ring
  import dmu_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst_sync_n,
  input  logic                    scan_en,
  input  logic                    ring_in,
  output logic                    ring_out,
  input  logic                    ring_shift,
  input  logic                    ring_capture,
  input  logic                    ring_update,
  input  logic                    request,
  output logic                    acknowledge,
  input  logic [COUNTER_BITS-1:0] held_jobs,
  input  logic [COUNTER_BITS-1:0] held_exceptions,
  output logic [LANES-1:0]        lane_enable
);

  // Lanes enabled and the unused enable bits clear, as a capture would read them
  localparam logic [ENABLE_FIELD_BITS-1:0] ENABLE_RESET = ENABLE_FIELD_BITS'({LANES{1'b1}});

  logic                         request_sync;
  logic                         copy;
  logic                         snapshot_clk;
  logic [COUNTER_BITS-1:0]      snapshot_jobs;
  logic [COUNTER_BITS-1:0]      snapshot_exceptions;
  logic                         shift_clk;
  logic [RING_BITS-1:0]         ring_data;
  logic [ENABLE_FIELD_BITS-1:0] enable_field;

  // Handshake
  dmu_sync u_request_sync (
    .clk(ring_clk),
    .data_in(request),
    .data_out(request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign copy = request_sync & ~acknowledge;

  // Counter snapshot
  dmu_clock_gate u_snapshot_gate (
    .clk(ring_clk),
    .enable(copy | ~ring_rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!ring_rst_sync_n) begin
      snapshot_jobs <= '0;
      snapshot_exceptions <= '0;
    end else begin
      snapshot_jobs <= held_jobs;
      snapshot_exceptions <= held_exceptions;
    end
  end

  // Shift register
  // Capture wins over update and update over shift, and update leaves the shift register as it is.
  assign enable_field = ENABLE_FIELD_BITS'(lane_enable);

  dmu_clock_gate u_shift_gate (
    .clk(ring_clk),
    .enable(ring_capture | (ring_shift & ~ring_update) | ~ring_rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_sync_n) begin
      ring_data <= RING_BITS'(ENABLE_RESET);
    end else if (ring_capture) begin
      ring_data <= {snapshot_exceptions, snapshot_jobs, enable_field};
    end else begin
      ring_data <= {ring_in, ring_data[RING_BITS-1:1]};
    end
  end

  assign ring_out = ring_data[0];

  // Enable register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      lane_enable <= '1;
    end else if (ring_update & ~ring_capture) begin
      lane_enable <= ring_data[LANES-1:0];
    end
  end

  // Checks
  // The holding registers stay still from the request's arrival until the synchronized request falls.
  // Simulation has no delays, so a load in that window shows here rather than as a torn copy.
  hold_stable_check : assert property (@(posedge ring_clk) disable iff (!ring_rst_sync_n) request_sync |-> $stable({held_jobs, held_exceptions}))
    else $error("counter holding register changed while the ring side may copy it");

endmodule
