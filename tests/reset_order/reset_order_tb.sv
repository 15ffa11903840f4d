// Late ring reset: the core leaves reset while the ring still holds its power-up state
`timescale 1ns/1ps

module reset_order_tb;

  import dmu_model_pkg::*;

  localparam int LANES = dmu_pkg::LANES;
  localparam int LANE_BITS = dmu_pkg::LANE_BITS;
  localparam logic [LANES-1:0] ALL_LANES = '1;
  real clk_period = 1.111;
  localparam real RING_PERIOD = 10.0;

  // Sequence
  // The core reset spans four ring clock periods, so the counter handshake has settled by the
  // time the design's assertions are switched on at its release.
  localparam int POWER_UP_CYCLES = 20;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_WAIT_CYCLES = 300;
  localparam int RING_RESET_CYCLES = 10;
  localparam int REQUESTS_AFTER = 400;
  localparam int EXCEPTION_PERCENT = 10;

  // Bounds
  localparam int ACCEPT_LIMIT = 200;
  localparam int AFTER_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 2000;
  localparam real RUN_LIMIT_NS = 20000.0;
  localparam int ERROR_PRINTS = 3;

  // Design ports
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
  wire          ring_out;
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
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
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

  // Observed inside the design
  wire [LANE_BITS-1:0] pick = dut.u_front.u_credit.pick_lane;
  wire [LANES-1:0]     core_enables = dut.lane_enable;
  wire [LANES-1:0]     ring_enables = dut.ring_lane_enable;
  wire [LANES-1:0]     job_valid = dut.job_valid;
  wire                 queue_push = dut.queue_push;
  wire                 queue_exception = dut.queue_exception;
  wire [LANE_BITS-1:0] queue_lane = dut.queue_lane;

  // Phases
  typedef enum int {
    POWER_UP,
    CORE_RESET,
    BEFORE_RING,
    RING_RESET,
    AFTER_RING,
    DRAIN
  } phase_t;

  localparam int PHASES = 6;
  localparam string PHASE_NAMES [PHASES] = '{"power-up", "core reset", "before ring reset",
                                             "ring reset", "after ring reset", "drain"};

  phase_t phase = POWER_UP;

  // Errors
  // The first few of each kind in each phase are printed, and all are counted.
  int error_count = 0;
  int failures [string];

  task automatic finish_run();
    report_phases();
    foreach (failures[kind]) begin
      $display("%s: %0d errors", kind, failures[kind]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "reset order bench failed");
    end
    $finish;
  endtask

  task automatic fail(string kind, string message);
    string key = {kind, ", ", PHASE_NAMES[phase]};
    error_count++;
    if (!failures.exists(key)) begin
      failures[key] = 0;
    end
    failures[key]++;
    if (failures[key] <= ERROR_PRINTS) begin
      $display("ERROR at %0.3f ns (%s): %s", $realtime, PHASE_NAMES[phase], message);
    end
  endtask

  // Counts by phase
  int cycles [PHASES];
  int ready_cycles [PHASES];
  int accepted [PHASES][LANES];
  int high_picks [PHASES];
  int disabled_ready [PHASES];
  int disabled_idle [PHASES];
  int unknown_cycles [PHASES];
  int longest_wait [PHASES];
  int results_checked = 0;
  int exceptions_checked = 0;
  int cycle = 0;
  int ring_reset_cycle = 0;
  int all_enabled_cycle = 0;
  int first_ready_cycle = 0;
  int requests_after_ring = 0;
  logic [LANES-1:0] enables_at_release;

  function automatic string lane_counts(int phase_index);
    string text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" %0d", accepted[phase_index][lane])};
    end
    return text;
  endfunction

  function automatic int accepted_total(int phase_index);
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += accepted[phase_index][lane];
    end
    return total;
  endfunction

  function automatic string cycle_after_ring(int at_cycle);
    return at_cycle == 0 ? "never" : $sformatf("%0d", at_cycle - ring_reset_cycle);
  endfunction

  task automatic report_phases();
    $display("core enables at rst_n release %b", enables_at_release);
    for (int index = BEFORE_RING; index < PHASES; index++) begin
      $display("%s: %0d cycles, req_ready high in %0d, %0d accepted (lanes 0 to %0d:%s), longest wait %0d",
               PHASE_NAMES[index], cycles[index], ready_cycles[index], accepted_total(index), LANES - 1,
               lane_counts(index), longest_wait[index]);
      $display("%s: picks above lane %0d in %0d cycles, ready on a disabled lane in %0d, idle on a disabled lane in %0d, unknown in %0d",
               PHASE_NAMES[index], LANES - 1, high_picks[index], disabled_ready[index], disabled_idle[index],
               unknown_cycles[index]);
    end
    $display("after ring_rst_n fell: core enables all set in cycle %s, req_ready first high in cycle %s",
             cycle_after_ring(all_enabled_cycle), cycle_after_ring(first_ready_cycle));
    $display("%0d results checked against the model, %0d of them exceptions", results_checked, exceptions_checked);
    $display("credit state at the end: ready %b, pick %b, free order-queue entries %b, free slots %b %b %b %b %b, builder waits %b %b %b %b %b",
             dut.u_front.u_credit.ready, pick, dut.u_front.u_credit.queue_free,
             dut.u_front.u_credit.free_slots[0], dut.u_front.u_credit.free_slots[1], dut.u_front.u_credit.free_slots[2],
             dut.u_front.u_credit.free_slots[3], dut.u_front.u_credit.free_slots[4],
             dut.u_front.u_credit.builder_wait[0], dut.u_front.u_credit.builder_wait[1], dut.u_front.u_credit.builder_wait[2],
             dut.u_front.u_credit.builder_wait[3], dut.u_front.u_credit.builder_wait[4]);
  endtask

  // Expected results in acceptance order, and the lane of every request on its way to dispatch
  result_t expected [$];
  int steered [$];

  // Requests
  // Random lengths and digits, with some invalid digits or signs for exception results.
  function automatic request_t next_request(int index);
    request_t request;
    request.multiplicand = {$urandom, $urandom, $urandom, $urandom};
    request.multiplier = {$urandom, $urandom};
    request.multiplicand_len = 4'($urandom_range(15));
    request.multiplier_len = 3'($urandom_range(7));
    for (int k = 0; k < 2 * int'(request.multiplicand_len) + 1; k++) begin
      request.multiplicand[127 - 4 * k -: 4] = 4'($urandom_range(9));
    end
    request.multiplicand[127 - 8 * int'(request.multiplicand_len) - 4 -: 4] = 4'hA + 4'($urandom_range(5));
    for (int k = 0; k < 2 * int'(request.multiplier_len) + 1; k++) begin
      request.multiplier[63 - 4 * k -: 4] = 4'($urandom_range(9));
    end
    request.multiplier[63 - 8 * int'(request.multiplier_len) - 4 -: 4] = 4'hA + 4'($urandom_range(5));
    if ($urandom_range(99) < EXCEPTION_PERCENT) begin
      request.multiplicand[127 - 4 * $urandom_range(2 * int'(request.multiplicand_len)) -: 4] = 4'hA + 4'($urandom_range(5));
    end
    request.tag = 6'(index);
    return request;
  endfunction

  // Sustained stream, one request offered in every cycle until told to stop
  bit stop_requests = 0;

  task automatic send_requests();
    request_t request;
    for (int index = 0; !stop_requests; index++) begin
      request = next_request(index);
      @(negedge clk);
      req_valid = 1'b1;
      req_multiplicand = request.multiplicand;
      req_multiplicand_len = request.multiplicand_len;
      req_multiplier = request.multiplier;
      req_multiplier_len = request.multiplier_len;
      req_tag = request.tag;
      do @(posedge clk); while (req_ready !== 1'b1 && !stop_requests);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    res_ready <= ($urandom_range(3) != 0);
  end

  // Cycle checks
  // From the core reset's release on, in every cycle, the pick names an existing lane, and a ready
  // pick names an enabled one. The enables only rise in this sequence, so the enables of the
  // current cycle are a safe reference for a pick made from those of the cycle before.
  int waiting = 0;

  always @(posedge clk) begin
    request_t request;
    result_t result;
    cycle++;
    if (phase >= BEFORE_RING) begin
      cycles[phase]++;
      if ($isunknown({req_ready, pick, core_enables, res_valid})) begin
        unknown_cycles[phase]++;
        fail("unknown", $sformatf("unknown control: req_ready %b, pick %b, enables %b, res_valid %b", req_ready, pick, core_enables, res_valid));
      end else begin
        if (pick >= LANES) begin
          high_picks[phase]++;
          fail("pick above the lanes", $sformatf("pick is lane %0d, enables %b", pick, core_enables));
        end else if (!core_enables[pick]) begin
          if (req_ready) begin
            disabled_ready[phase]++;
            fail("ready on a disabled lane", $sformatf("req_ready with the pick on disabled lane %0d, enables %b", pick, core_enables));
          end else begin
            disabled_idle[phase]++;
          end
        end
        if (req_ready) begin
          ready_cycles[phase]++;
        end
        if (phase >= RING_RESET && first_ready_cycle == 0 && req_ready) begin
          first_ready_cycle = cycle;
        end
        if (phase >= RING_RESET && all_enabled_cycle == 0 && core_enables == ALL_LANES) begin
          all_enabled_cycle = cycle;
        end
      end

      // Acceptance
      if (req_valid && req_ready === 1'b1) begin
        request.multiplicand = req_multiplicand;
        request.multiplicand_len = req_multiplicand_len;
        request.multiplier = req_multiplier;
        request.multiplier_len = req_multiplier_len;
        request.tag = req_tag;
        expected.push_back(compute(request));
        steered.push_back(int'(pick));
        if (pick < LANES) begin
          accepted[phase][pick]++;
        end
        if (phase >= AFTER_RING) begin
          requests_after_ring++;
        end
        waiting = 0;
      end else if (req_valid) begin
        waiting++;
        if (waiting > longest_wait[phase]) begin
          longest_wait[phase] = waiting;
        end
        if (phase >= RING_RESET && waiting > ACCEPT_LIMIT) begin
          fail("hang", $sformatf("no request taken for %0d cycles, req_ready %b, enables %b", waiting, req_ready, core_enables));
          waiting = 0;
        end
      end

      // Dispatch keeps the lane picked at acceptance
      if (queue_push === 1'b1) begin
        if (steered.size() == 0) begin
          fail("dispatch", "dispatch without an accepted request");
        end else begin
          automatic int lane = steered.pop_front();
          if (queue_lane !== LANE_BITS'(lane)) begin
            fail("steering", $sformatf("request picked for lane %0d went to lane %0d", lane, queue_lane));
          end
          if (job_valid !== (queue_exception ? '0 : LANES'(1) << queue_lane)) begin
            fail("dispatch", $sformatf("job_valid %b for lane %0d, exception %b", job_valid, queue_lane, queue_exception));
          end
        end
      end else if (job_valid !== '0) begin
        fail("dispatch", $sformatf("job_valid %b without a dispatch", job_valid));
      end

      // Results in order
      if (res_valid === 1'b1 && res_ready) begin
        if (expected.size() == 0) begin
          fail("result", $sformatf("result with tag %0d and no request outstanding", res_tag));
        end else begin
          result = expected.pop_front();
          results_checked++;
          if (result.exception) begin
            exceptions_checked++;
          end
          if (res_product !== result.product || res_zero !== result.zero
              || res_exception !== result.exception || res_tag !== result.tag) begin
            fail("result", $sformatf("result tag %0d product %h zero %b exception %b, expected tag %0d product %h zero %b exception %b",
                           res_tag, res_product, res_zero, res_exception,
                           result.tag, result.product, result.zero, result.exception));
          end
        end
      end
    end
  end

  // Power-up state
  // The ring's reset synchronizer is set released at time 0. Left to its random start, it comes up
  // asserted in about half the runs and resets the ring at the first ring clock edge, which is not
  // the order under test. The plusargs set the ring's enable register and the pick as well.
  initial begin
    logic [LANES-1:0] ring_enable_start;
    int pick_start;
    $assertoff(0, dut);
    force dut.u_ring_reset_sync.stage = 1'b1;
    force dut.u_ring_reset_sync.rst_sync_n = 1'b1;
    if ($value$plusargs("ring_enable=%b", ring_enable_start)) begin
      force dut.u_ring.lane_enable = ring_enable_start;
    end
    if ($value$plusargs("pick=%d", pick_start)) begin
      force dut.u_front.u_credit.pick_lane = LANE_BITS'(pick_start);
    end
    #(clk_period / 4);
    release dut.u_ring_reset_sync.stage;
    release dut.u_ring_reset_sync.rst_sync_n;
    release dut.u_ring.lane_enable;
    release dut.u_front.u_credit.pick_lane;
  end

  // Sequence
  initial begin
    int drain_cycles;
    bit late_requests;
    $timeformat(-9, 3, " ns", 0);
    #(clk_period / 2);
    $display("power-up: ring enables %b, pick %0d, core reset synchronizer %b", ring_enables, pick, dut.rst_sync_n);

    // Core reset alone, the ring left in its power-up state
    repeat (POWER_UP_CYCLES) @(negedge clk);
    phase = CORE_RESET;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    phase = BEFORE_RING;
    enables_at_release = core_enables;
    $asserton(0, dut);
    $display("rst_n released at %t, ring enables %b", $realtime, ring_enables);

    // Requests from the core reset's release, or with +late_requests from the ring reset's release
    late_requests = $test$plusargs("late_requests");
    if (!late_requests) begin
      fork
        send_requests();
      join_none
    end

    // Ring reset
    repeat (RING_WAIT_CYCLES) @(negedge clk);
    @(negedge ring_clk);
    phase = RING_RESET;
    ring_reset_cycle = cycle;
    waiting = 0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    phase = AFTER_RING;
    $display("ring_rst_n released at %t, ring enables %b", $realtime, ring_enables);
    if (late_requests) begin
      fork
        send_requests();
      join_none
    end

    while (requests_after_ring < REQUESTS_AFTER && cycle - ring_reset_cycle < AFTER_LIMIT) begin
      @(negedge clk);
    end
    stop_requests = 1;
    wait (!req_valid);
    phase = DRAIN;
    for (drain_cycles = 0; drain_cycles < DRAIN_LIMIT && expected.size() > 0; drain_cycles++) begin
      @(negedge clk);
    end
    if (expected.size() > 0) begin
      fail("missing results", $sformatf("%0d results missing %0d cycles after the last request", expected.size(), DRAIN_LIMIT));
    end

    // Every lane enabled and used after the ring reset
    if (ring_enables !== ALL_LANES || core_enables !== ALL_LANES) begin
      fail("enables", $sformatf("enables after the ring reset are %b on the ring and %b in the core", ring_enables, core_enables));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[AFTER_RING][lane] == 0) begin
        fail("unused lane", $sformatf("lane %0d took no request after the ring reset", lane));
      end
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog", "run time limit reached");
    finish_run();
  end

endmodule
