// Lane credits, lane pick and the request ready register.
// Each lane's free slots and builder spacing are counted here, together with the free order-queue
// entries, all charged when a request is accepted. The ready register and the picked lane are set one
// cycle ahead for both outcomes of the coming edge, and the request handshake selects between them.
// The picked lane travels with the request, so a change of the lane enables steers only later requests.
module dmu_credit
  import dmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic [LANES-1:0]     lane_enable,
  input  logic [LANES-1:0]     slot_release,
  input  logic                 incoming,
  input  logic                 accepted,
  input  logic [LANE_BITS-1:0] accepted_lane,
  input  logic                 returned,
  input  logic [LANE_BITS-1:0] returned_lane,
  input  logic                 queue_pop,
  output logic                 ready,
  output logic [LANE_BITS-1:0] pick_lane
);

  localparam int WAIT_BITS = index_bits(DISPATCH_SPACING - 1);

  // Loaded the cycle after acceptance, zero from the cycle in which the lane may be picked again
  localparam logic [WAIT_BITS-1:0] WAIT_START = WAIT_BITS'(DISPATCH_SPACING - 2);

  logic [LANES-1:0]           release_seen;
  logic                       pop_seen;
  logic [SLOT_COUNT_BITS-1:0] free_slots [LANES];
  logic [SLOT_COUNT_BITS-1:0] free_slots_next [LANES];
  logic [WAIT_BITS-1:0]       builder_wait [LANES];
  logic [WAIT_BITS-1:0]       builder_wait_next [LANES];
  logic [QUEUE_BITS:0]        queue_free;
  logic [QUEUE_BITS:0]        queue_free_next;
  logic [LANES-1:0]           taken;
  logic [LANES-1:0]           given_back;
  logic [LANES-1:0]           eligible_idle;
  logic [LANES-1:0]           eligible_busy;
  logic [LANES-1:0]           eligible_from;
  logic [LANES-1:0]           eligible_after;
  logic [LANE_BITS-1:0]       start_lane;
  logic                       ready_idle;
  logic                       ready_busy;
  logic [LANE_BITS-1:0]       pick_idle;
  logic [LANE_BITS-1:0]       pick_busy;
  logic                       ready_next;
  logic [LANE_BITS-1:0]       pick_next;

  // Registered lane and queue returns
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_seen <= '0;
      pop_seen <= 1'b0;
    end else begin
      release_seen <= slot_release;
      pop_seen <= queue_pop;
    end
  end

  // Per-lane slots and builder spacing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign taken[lane] = accepted & (accepted_lane == LANE_BITS'(lane));
    assign given_back[lane] = returned & (returned_lane == LANE_BITS'(lane));

    always_comb begin
      free_slots_next[lane] = free_slots[lane] - SLOT_COUNT_BITS'(taken[lane]);
      free_slots_next[lane] = free_slots_next[lane] + SLOT_COUNT_BITS'(release_seen[lane]);
      free_slots_next[lane] = free_slots_next[lane] + SLOT_COUNT_BITS'(given_back[lane]);
      if (!rst_sync_n) begin
        free_slots_next[lane] = SLOT_COUNT_BITS'(SLOTS);
      end
    end

    // An exception dispatches nothing, so its lane's builder is free again at once
    always_comb begin
      if (!rst_sync_n) begin
        builder_wait_next[lane] = '0;
      end else if (taken[lane]) begin
        builder_wait_next[lane] = WAIT_START;
      end else if (given_back[lane]) begin
        builder_wait_next[lane] = '0;
      end else if (builder_wait[lane] != '0) begin
        builder_wait_next[lane] = builder_wait[lane] - 1'b1;
      end else begin
        builder_wait_next[lane] = '0;
      end
    end

    always_ff @(posedge clk) begin
      free_slots[lane] <= free_slots_next[lane];
      builder_wait[lane] <= builder_wait_next[lane];
    end

    // Busy: the picked lane takes a request at the coming edge and is not free for the next one
    assign eligible_idle[lane] = lane_enable[lane] & (free_slots_next[lane] != '0) & (builder_wait_next[lane] == '0);
    assign eligible_busy[lane] = eligible_idle[lane] & (pick_lane != LANE_BITS'(lane));
  end

  // Order queue entries
  always_comb begin
    queue_free_next = queue_free - (QUEUE_BITS + 1)'(accepted);
    queue_free_next = queue_free_next + (QUEUE_BITS + 1)'(pop_seen);
    if (!rst_sync_n) begin
      queue_free_next = (QUEUE_BITS + 1)'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    queue_free <= queue_free_next;
  end

  assign ready_idle = (|eligible_idle) & (queue_free_next != '0);
  assign ready_busy = (|eligible_busy) & (queue_free_next > (QUEUE_BITS + 1)'(1));

  // Round-robin pick
  // Without a request the picked lane stays while it is eligible; after one the search starts past it.
  // The search starts from lane 0 in reset, so the pick is known at release.
  assign start_lane = rst_sync_n ? pick_lane : '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible_from[lane] = eligible_idle[lane] & (LANE_BITS'(lane) >= start_lane);
      eligible_after[lane] = eligible_busy[lane] & (LANE_BITS'(lane) > pick_lane);
    end
  end

  always_comb begin
    pick_idle = start_lane;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible_idle[lane]) begin
        pick_idle = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible_from[lane]) begin
        pick_idle = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    pick_busy = pick_lane;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible_busy[lane]) begin
        pick_busy = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible_after[lane]) begin
        pick_busy = LANE_BITS'(lane);
      end
    end
  end

  // Outcome of the coming edge
  assign ready_next = incoming ? ready_busy : ready_idle;
  assign pick_next = incoming ? pick_busy : pick_idle;

  always_ff @(posedge clk) begin
    ready <= ready_next;
    pick_lane <= pick_next;
  end

  // Credit bounds
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_sync_n) free_slots[lane] <= SLOT_COUNT_BITS'(SLOTS))
      else $error("lane %0d holds more free slots than it has", lane);
  end

  assert property (@(posedge clk) disable iff (!rst_sync_n) queue_free <= (QUEUE_BITS + 1)'(QUEUE_DEPTH))
    else $error("order queue credit overflow");

endmodule
