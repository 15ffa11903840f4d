// Self-checking testbench of the decimal multiply unit
module dmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmu_model_pkg::*;

  // Sizes and limits of the specification
  localparam int LANES = dmu_pkg::LANES;
  localparam int TOP_LANE = LANES - 1;
  localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);
  localparam logic [7:0] TOP_LANE_BIT = 8'(1 << TOP_LANE);
  localparam int RING_BITS = 72;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int QUEUE_DEPTH = 32;
  localparam int DISPATCH_SPACING = 9;
  localparam int LATENCY_LIMIT = 32;
  localparam int PRODUCT_LATENCY = 31;
  localparam real LANE_INTERVAL_LIMIT = 16.0;
  localparam real BLOCK_INTERVAL_LIMIT = 3.2;
  localparam int LANE_FRAME_CYCLES = 16;
  localparam int LANE_SLOTS = 4;
  localparam int LAST_STEP_EDGE = 28;

  // Timing rules of the interface
  localparam int MAX_OUTSTANDING = QUEUE_DEPTH + 1;
  localparam int ENABLE_STEER_EDGES = 4;
  localparam int ENABLE_STOP_EDGES = 6;
  localparam int READY_AFTER_RESET_EDGES = 2;
  localparam int RING_ACTING_EDGE = 3;
  localparam real SNAPSHOT_WINDOW_NS = 16 * RING_PERIOD_NS;
  localparam real CORE_RESET_SNAPSHOT_NS = 24 * RING_PERIOD_NS;
  localparam int HANDSHAKE_RESTART_CYCLES = 64;
  localparam int SNAPSHOT_COPY_PERIODS = 2;

  // An exception is found in unpack, registered at the first edge after its acceptance, and the
  // ready register computed in the next cycle gives its lane back
  localparam int EXCEPTION_RETURN_EDGES = 3;

  // One lane under a result stall: the output register, the lane's result register, the job
  // waiting to resolve and one job a slot
  localparam int STALL_ACCEPTED = LANE_SLOTS + 3;

  // Margins of the bench
  localparam int STALL_LIMIT_CYCLES = 2000;
  localparam real SNAPSHOT_KEPT_MARGIN_NS = 5.0;
  localparam real RESET_START_NS = 0.1;
  localparam int ERROR_LIMIT = 10;

  localparam string CASES_FILE = "tests/cases/dmu_products.memh";

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_TOGGLE
  } ready_mode_t;

  typedef struct {
    request_t request;
    int       gap;
  } stimulus_t;

  typedef struct {
    request_t request;
    result_t  expected;
    int       accept_edge;
    int       valid_edge;
  } pending_t;

  typedef struct packed {
    logic shift;
    logic capture;
    logic update;
    logic in_bit;
  } ring_op_t;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_multiplicand = '0;
  logic [3:0]   req_multiplicand_len = '0;
  logic [63:0]  req_multiplier = '0;
  logic [2:0]   req_multiplier_len = '0;
  logic [5:0]   req_tag = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [191:0] res_product;
  logic         res_zero;
  logic         res_exception;
  logic [5:0]   res_tag;
  logic         ring_in = 1'b0;
  logic         ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  dmu dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_multiplicand     (req_multiplicand),
    .req_multiplicand_len (req_multiplicand_len),
    .req_multiplier       (req_multiplier),
    .req_multiplier_len   (req_multiplier_len),
    .req_tag              (req_tag),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_product          (res_product),
    .res_zero             (res_zero),
    .res_exception        (res_exception),
    .res_tag              (res_tag),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .ring_shift           (ring_shift),
    .ring_capture         (ring_capture),
    .ring_update          (ring_update),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clock_period_ns = 1.111;
  real clock_high_ns = 0.555;
  real clock_low_ns = 0.556;
  real ring_offset_ns = 3.3;

  // Errors
  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "testbench failed");
    end
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // Operand styles
  localparam int STYLE_UNIFORM = 0;
  localparam int STYLE_NINES = 1;
  localparam int STYLE_SPARSE = 2;
  localparam int STYLE_ZERO = 3;
  localparam int STYLE_RUNS = 4;
  localparam int STYLE_MIXED = 5;

  // Digits whose runs make the 3x, 6x and 9x build passes propagate a carry over every digit
  localparam logic [3:0] RUN_DIGITS [4] = '{4'd1, 4'd2, 4'd3, 4'd6};

  // Nibble k of an operand field, k = 0 being the first
  function automatic request_t set_nibble(request_t request, bit multiplier, int k, logic [3:0] value);
    if (multiplier) begin
      request.multiplier[63 - 4 * k -: 4] = value;
    end else begin
      request.multiplicand[127 - 4 * k -: 4] = value;
    end
    return request;
  endfunction

  // Random stream and operand generator, on a stream of its own so that every run repeats exactly
  class request_source;

    logic [63:0] state;

    function new(int seed);
      state = {32'(seed) ^ 32'h5DEE_CE66, 32'(seed) * 32'h2545_F491 + 32'h1};
      repeat (8) void'(word());
    endfunction

    function logic [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(word() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [3:0] digit(int style);
      case (style)
        STYLE_NINES: return 4'd9;
        STYLE_ZERO: return 4'd0;
        STYLE_SPARSE: return percent(20) ? 4'(below(10)) : 4'd0;
        default: return 4'(below(10));
      endcase
    endfunction

    function logic [3:0] sign();
      return 4'hA + 4'(below(6));
    endfunction

    // A left-aligned field of the given byte count, garbage past its end
    function logic [127:0] field(int bytes, int style);
      logic [127:0] value;
      int digit_style;
      logic [3:0] run_digit;
      value = {word(), word(), word(), word()};
      digit_style = (style == STYLE_MIXED) ? below(STYLE_MIXED) : style;
      run_digit = percent(80) ? RUN_DIGITS[below(4)] : 4'(below(10));
      for (int k = 0; k < 2 * bytes - 1; k++) begin
        if (digit_style == STYLE_RUNS) begin
          value[127 - 4 * k -: 4] = percent(85) ? run_digit : 4'(below(10));
        end else begin
          value[127 - 4 * k -: 4] = digit(digit_style);
        end
      end
      value[127 - 4 * (2 * bytes - 1) -: 4] = sign();
      return value;
    endfunction

    function request_t make(int multiplicand_len, int multiplier_len, int style);
      request_t request;
      logic [127:0] multiplier_field;
      request.multiplicand_len = 4'(multiplicand_len);
      request.multiplier_len = 3'(multiplier_len);
      request.multiplicand = field(multiplicand_len + 1, style);
      multiplier_field = field(multiplier_len + 1, style);
      request.multiplier = multiplier_field[127:64];
      request.tag = 6'(word());
      return request;
    endfunction

    // One invalid digit or sign somewhere in the request
    function request_t corrupt(request_t request);
      bit multiplier;
      int digits;
      int k;
      multiplier = percent(40);
      digits = multiplier ? 2 * int'(request.multiplier_len) + 1 : 2 * int'(request.multiplicand_len) + 1;
      k = below(digits + 1);
      if (k == digits) begin
        return set_nibble(request, multiplier, k, 4'(below(10)));
      end
      return set_nibble(request, multiplier, k, 4'hA + 4'(below(6)));
    endfunction

    function request_t random_request(int exception_percent, bit full_length);
      request_t request;
      request = make(full_length ? 15 : below(16), full_length ? 7 : below(8),
                     full_length ? STYLE_UNIFORM : STYLE_MIXED);
      if (percent(exception_percent)) begin
        request = corrupt(request);
      end
      return request;
    endfunction

    function logic [71:0] ring_value(logic [7:0] enables);
      return {word(), word(), enables};
    endfunction

  endclass

  request_source source;

  function automatic string describe(request_t request);
    return $sformatf("multiplicand %h len %0d multiplier %h len %0d tag %0d",
                     request.multiplicand, request.multiplicand_len,
                     request.multiplier, request.multiplier_len, request.tag);
  endfunction

  function automatic string describe_result(result_t result);
    return $sformatf("product %h zero %b exception %b tag %0d",
                     result.product, result.zero, result.exception, result.tag);
  endfunction

  // Directed cases, six words each
  logic [191:0] case_words [0:1023];
  int case_count = 0;

  function automatic request_t case_request(int index);
    request_t request;
    request.multiplicand = case_words[6 * index][127:0];
    request.multiplier = case_words[6 * index + 1][63:0];
    request.multiplicand_len = case_words[6 * index + 2][3:0];
    request.multiplier_len = case_words[6 * index + 3][2:0];
    request.tag = 6'(index);
    return request;
  endfunction

  function automatic result_t case_result(int index);
    result_t result;
    result.product = case_words[6 * index + 4];
    result.zero = case_words[6 * index + 5][1];
    result.exception = case_words[6 * index + 5][0];
    result.tag = 6'(index);
    return result;
  endfunction

  // The model against typed-in products and against binary arithmetic
  task automatic check_model();
    request_t request;
    result_t result;
    foreach (case_words[i]) begin
      case_words[i] = '1;
    end
    $readmemh(CASES_FILE, case_words);
    while (case_count < $size(case_words) / 6 && case_words[6 * case_count] != '1) begin
      case_count++;
    end
    if (case_count < 20) begin
      fail($sformatf("only %0d directed cases read from %s", case_count, CASES_FILE));
    end
    for (int i = 0; i < case_count; i++) begin
      request = case_request(i);
      result = compute(request);
      if (result !== case_result(i)) begin
        fail($sformatf("model gives %s for case %0d, the table %s",
                       describe_result(result), i, describe_result(case_result(i))));
      end
      if (!binary_agrees(request, result)) begin
        fail($sformatf("binary product disagrees for case %0d", i));
      end
    end
    for (int i = 0; i < 300; i++) begin
      request = source.random_request(10, source.percent(30));
      result = compute(request);
      if (!binary_agrees(request, result)) begin
        fail($sformatf("binary product disagrees with the model for %s", describe(request)));
      end
    end
  endtask

  // Both resets fall before the first clock edge. From a random start only a falling edge clears
  // the synchronizers in time, and the design's assertions rely on that.
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    clock_high_ns = real'(int'(clock_period_ns * 500.0)) / 1000.0;
    clock_low_ns = real'(int'(clock_period_ns * 1000.0)) / 1000.0 - clock_high_ns;
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    int ring_seed;
    ring_seed = 1;
    void'($value$plusargs("seed=%d", ring_seed));
    ring_offset_ns = 2.0 + real'((ring_seed * 37) % 60) / 10.0;
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Stimulus and modes, set by the test sequence
  stimulus_t stimulus [$];
  bit auto_traffic = 1'b0;
  int auto_gap_limit = 0;
  int auto_exception_percent = 0;
  bit auto_full_length = 1'b0;
  bit idle_garbage = 1'b1;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int clock_reset_remaining = 40;
  int ring_reset_remaining = 10;

  // Request driver state
  bit presenting = 1'b0;
  request_t presented = '0;
  int idle_cycles = 0;
  int presenting_cycles = 0;

  // Monitor state, clk side
  int edge_count = 0;
  int release_edges = 0;
  int reset_edges = 0;
  bit armed = 1'b0;
  bit reset_seen = 1'b0;
  bit flags_cleared = 1'b0;
  int empty_samples = 0;
  bit request_fired = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  result_t previous_payload = '0;
  pending_t pending [$];
  int valid_accept_edges [$];
  int accept_edges [$];
  int result_edges [$];
  int latencies [$];
  bit record_edges = 1'b0;
  bit check_uncontended = 1'b0;
  int reset_events = 0;
  real core_sync_release_time = 0.0;
  int accepted_count = 0;
  int products_accepted = 0;
  int delivered_count = 0;
  int exceptions_delivered = 0;
  int outstanding_peak = 0;
  int stall_cycles = 0;
  logic [31:0] jobs_count = '0;
  logic [31:0] exceptions_count = '0;

  // Reset pin history, for the snapshot windows
  localparam int RESET_HISTORY = 16;
  real core_assert_time [RESET_HISTORY];
  real core_release_time [RESET_HISTORY];
  int core_resets = 0;
  real ring_assert_time = 0.0;
  real ring_release_time = 0.0;

  // Counter history, for the ring's snapshot
  localparam int HISTORY = 4096;
  real counter_time [HISTORY];
  logic [31:0] counter_jobs [HISTORY];
  logic [31:0] counter_exceptions [HISTORY];
  int counter_entries = 0;

  task automatic record_counters(real at_time);
    int index;
    index = counter_entries % HISTORY;
    counter_time[index] = at_time;
    counter_jobs[index] = jobs_count;
    counter_exceptions[index] = exceptions_count;
    counter_entries++;
  endtask

  function automatic bit counters_held(logic [31:0] jobs, logic [31:0] exceptions, real from_time, real to_time);
    int index;
    for (int n = counter_entries - 1; n >= 0 && n > counter_entries - HISTORY; n--) begin
      index = n % HISTORY;
      if (counter_time[index] <= to_time && counter_jobs[index] == jobs && counter_exceptions[index] == exceptions) begin
        return 1'b1;
      end
      if (counter_time[index] <= from_time) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // Enable history, ring side
  localparam int ENABLE_HISTORY = 256;
  real enable_time [ENABLE_HISTORY];
  logic [7:0] enable_value [ENABLE_HISTORY];
  int enable_entries = 0;

  task automatic record_enables(real at_time, logic [7:0] value);
    int index;
    index = enable_entries % ENABLE_HISTORY;
    enable_time[index] = at_time;
    enable_value[index] = value & LANE_MASK;
    enable_entries++;
  endtask

  // Lanes that were enabled at some time in the window
  function automatic logic [7:0] enables_during(real from_time, real to_time);
    logic [7:0] lanes;
    int index;
    lanes = '0;
    for (int n = enable_entries - 1; n >= 0 && n > enable_entries - ENABLE_HISTORY; n--) begin
      index = n % ENABLE_HISTORY;
      if (enable_time[index] <= to_time) begin
        lanes |= enable_value[index];
      end
      if (enable_time[index] <= from_time) begin
        return lanes;
      end
    end
    return LANE_MASK;
  endfunction

  // Lanes enabled throughout the window
  function automatic logic [7:0] enables_steady(real from_time, real to_time);
    logic [7:0] lanes;
    int index;
    lanes = LANE_MASK;
    for (int n = enable_entries - 1; n >= 0 && n > enable_entries - ENABLE_HISTORY; n--) begin
      index = n % ENABLE_HISTORY;
      if (enable_time[index] <= to_time) begin
        lanes &= enable_value[index];
      end
      if (enable_time[index] <= from_time) begin
        return lanes;
      end
    end
    return '0;
  endfunction

  // Request and result drivers, at the falling edge
  function automatic stimulus_t auto_stimulus();
    stimulus_t item;
    item.request = source.random_request(auto_exception_percent, auto_full_length);
    item.gap = source.percent(50) ? 0 : source.below(auto_gap_limit + 1);
    return item;
  endfunction

  task automatic drive_clock_domain();
    stimulus_t item;

    if (clock_reset_remaining > 0) begin
      if (rst_n) begin
        core_assert_time[core_resets % RESET_HISTORY] = $realtime;
        core_release_time[core_resets % RESET_HISTORY] = -1.0;
        core_resets++;
      end
      rst_n = 1'b0;
      clock_reset_remaining--;
    end else begin
      if (!rst_n) begin
        core_release_time[(core_resets - 1) % RESET_HISTORY] = $realtime;
      end
      rst_n = 1'b1;
    end

    if (request_fired) begin
      presenting = 1'b0;
      idle_cycles = 0;
    end
    if (!presenting) begin
      if (stimulus.size() == 0 && auto_traffic) begin
        stimulus.push_back(auto_stimulus());
      end
      if (stimulus.size() > 0 && idle_cycles >= stimulus[0].gap) begin
        item = stimulus.pop_front();
        presented = item.request;
        presenting = 1'b1;
        presenting_cycles = 0;
      end else if (idle_cycles < 1000000) begin
        idle_cycles++;
      end
    end

    req_valid = presenting;
    if (presenting) begin
      req_multiplicand = presented.multiplicand;
      req_multiplicand_len = presented.multiplicand_len;
      req_multiplier = presented.multiplier;
      req_multiplier_len = presented.multiplier_len;
      req_tag = presented.tag;
    end else if (idle_garbage) begin
      req_multiplicand = {source.word(), source.word(), source.word(), source.word()};
      req_multiplicand_len = 4'(source.word());
      req_multiplier = {source.word(), source.word()};
      req_multiplier_len = 3'(source.word());
      req_tag = 6'(source.word());
    end

    case (ready_mode)
      READY_ALWAYS: res_ready = 1'b1;
      READY_NEVER: res_ready = 1'b0;
      READY_RANDOM: res_ready = source.percent(ready_percent);
      default: res_ready = !res_ready;
    endcase
  endtask

  // Valid requests go to a lane each, and one lane takes at most one in DISPATCH_SPACING edges
  task automatic check_acceptance_rate(int accept_edge, real accept_time);
    int recent;
    logic [7:0] lanes;
    valid_accept_edges.push_back(accept_edge);
    while (valid_accept_edges.size() > 16) begin
      void'(valid_accept_edges.pop_front());
    end
    recent = 0;
    foreach (valid_accept_edges[i]) begin
      if (valid_accept_edges[i] > accept_edge - DISPATCH_SPACING) begin
        recent++;
      end
    end
    lanes = enables_during(accept_time - (DISPATCH_SPACING - 1 + ENABLE_STEER_EDGES) * clock_period_ns, accept_time);
    if (recent > $countones(lanes)) begin
      fail($sformatf("%0d valid requests accepted in %0d cycles with lanes %b enabled",
                     recent, DISPATCH_SPACING, lanes));
    end
  endtask

  // Monitor, a quarter period before the rising edge
  task automatic sample_clock_domain();
    real edge_time;
    result_t payload;
    result_t expected;
    pending_t entry;
    bit result_fire;
    bit request_fire;
    logic [7:0] lanes;
    logic [7:0] steady;

    request_fired = 1'b0;
    if (!armed) begin
      return;
    end
    edge_time = $realtime + clock_period_ns / 4.0;
    payload = {res_product, res_zero, res_exception, res_tag};

    // Handshake outputs
    if ($isunknown({req_ready, res_valid})) begin
      fail("req_ready or res_valid unknown");
    end

    // Flags cleared from the first reset edge until the first result
    if (flags_cleared) begin
      if (res_valid === 1'b1) begin
        flags_cleared = 1'b0;
      end else if (res_zero !== 1'b0 || res_exception !== 1'b0) begin
        fail($sformatf("res_zero %b and res_exception %b after rst_n, before the first result",
                       res_zero, res_exception));
      end
    end

    // Core reset: no transfer, jobs dropped
    if (!rst_n) begin
      if (req_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail("req_ready or res_valid high while rst_n is asserted");
      end
      if (!reset_seen) begin
        reset_seen = 1'b1;
        pending.delete();
        valid_accept_edges.delete();
        jobs_count = '0;
        exceptions_count = '0;
        record_counters($realtime);
        reset_events++;
      end
      previous_valid = 1'b0;
      stall_cycles = 0;
      return;
    end
    reset_seen = 1'b0;

    if (release_edges < 2 && (req_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail("req_ready or res_valid high before the synchronized release");
    end
    steady = enables_steady(edge_time - 8 * clock_period_ns, edge_time);
    if (release_edges == READY_AFTER_RESET_EDGES && steady != 0 && req_ready !== 1'b1) begin
      fail("req_ready low in the first cycle after the synchronized release");
    end
    empty_samples = (pending.size() == 0) ? empty_samples + 1 : 0;
    if (release_edges > READY_AFTER_RESET_EDGES && empty_samples > 1 && steady != 0 && req_ready !== 1'b1) begin
      fail($sformatf("req_ready low with nothing outstanding and lanes %b enabled", steady));
    end
    lanes = enables_during(edge_time - (ENABLE_STOP_EDGES - 1) * clock_period_ns - 0.01, edge_time);
    if (lanes == 0 && req_ready === 1'b1) begin
      fail("req_ready high with every lane disabled");
    end

    // Result port
    if (res_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("res_valid with no request outstanding, %s", describe_result(payload)));
      end else begin
        if (payload !== pending[0].expected) begin
          fail($sformatf("result mismatch for %s: expected %s, got %s", describe(pending[0].request),
                         describe_result(pending[0].expected), describe_result(payload)));
        end
        if (pending[0].valid_edge < 0) begin
          pending[0].valid_edge = edge_count;
        end
      end
    end
    if (previous_valid && !previous_ready) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell before its transfer");
      end else if (payload !== previous_payload) begin
        fail("result payload changed before its transfer");
      end
    end
    result_fire = res_valid === 1'b1 && res_ready && pending.size() > 0;
    if (result_fire) begin
      entry = pending.pop_front();
      jobs_count++;
      if (entry.expected.exception) begin
        exceptions_count++;
        exceptions_delivered++;
      end
      record_counters(edge_time + clock_period_ns);
      latencies.push_back(entry.valid_edge - entry.accept_edge);
      if (check_uncontended && !entry.expected.exception && entry.valid_edge - entry.accept_edge != PRODUCT_LATENCY) begin
        fail($sformatf("product took %0d edges in a light stream, expected %0d",
                       entry.valid_edge - entry.accept_edge, PRODUCT_LATENCY));
      end
      if (record_edges) begin
        result_edges.push_back(edge_count + 1);
      end
      delivered_count++;
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_payload = payload;

    // Results keep coming while res_ready is high
    if (pending.size() > 0 && res_ready && !result_fire) begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT_CYCLES) begin
        fail($sformatf("no result for %0d cycles with %0d outstanding", STALL_LIMIT_CYCLES, pending.size()));
      end
    end else begin
      stall_cycles = 0;
    end

    // Request port
    request_fire = req_valid && req_ready === 1'b1;
    if (request_fire) begin
      expected = compute(presented);
      pending.push_back('{presented, expected, edge_count + 1, -1});
      accepted_count++;
      if (record_edges) begin
        accept_edges.push_back(edge_count + 1);
      end
      if (!expected.exception) begin
        products_accepted++;
        check_acceptance_rate(edge_count + 1, edge_time);
      end
      if (pending.size() > MAX_OUTSTANDING) begin
        fail($sformatf("%0d requests outstanding, more than the order queue holds", pending.size()));
      end
      if (pending.size() > outstanding_peak) begin
        outstanding_peak = pending.size();
      end
    end
    if (presenting && !request_fire) begin
      presenting_cycles++;
      if (presenting_cycles == 5000) begin
        fail("request not accepted for 5000 cycles");
      end
    end
    request_fired = request_fire;
  endtask

  // Cycle loop of the clk side
  initial begin
    forever begin
      @(posedge clk);
      edge_count++;
      if (rst_n) begin
        release_edges++;
        if (release_edges == READY_AFTER_RESET_EDGES) begin
          core_sync_release_time = $realtime;
        end
      end else begin
        release_edges = 0;
        reset_edges++;
        if (reset_edges >= 3) begin
          armed = 1'b1;
        end
        flags_cleared = armed;
      end
      @(negedge clk);
      drive_clock_domain();
      #(clock_period_ns / 4.0);
      sample_clock_domain();
    end
  end

  // Result port rule
  property result_holds_until_taken;
    @(posedge clk) disable iff (!rst_n || !armed)
      res_valid && !res_ready |=> res_valid && $stable({res_product, res_zero, res_exception, res_tag});
  endproperty

  result_hold_check : assert property (result_holds_until_taken);

  property quiet_in_reset;
    @(posedge clk) disable iff (!armed)
      !rst_n |-> !req_ready && !res_valid;
  endproperty

  reset_quiet_check : assert property (quiet_in_reset);

  // Ring model: value and known bits of the shift register, and where each counter bit came from
  ring_op_t ring_ops [$];
  logic [71:0] ring_value = '0;
  logic [71:0] ring_known = '0;
  int ring_origin [RING_BITS];
  logic [7:0] ring_enables = LANE_MASK;
  bit ring_armed = 1'b0;
  bit ring_in_reset = 1'b0;
  int ring_release_edges = 0;

  // Capture read-out
  bit capture_active = 1'b0;
  bit capture_allow_zero = 1'b0;
  real capture_from = 0.0;
  bit capture_exact = 1'b0;
  bit capture_exact_request = 1'b0;
  bit capture_kept = 1'b0;
  bit capture_kept_request = 1'b0;
  bit capture_spans_reset = 1'b0;
  logic [31:0] kept_jobs = '0;
  logic [31:0] kept_exceptions = '0;
  real kept_limit = 0.0;
  real capture_time = 0.0;
  int capture_reset_events = 0;
  logic [71:0] captured_bits = '0;
  logic [71:0] captured_seen = '0;
  int captures_checked = 0;
  bit previous_capture_valid = 1'b0;
  int previous_capture_reset_events = 0;
  logic [31:0] previous_jobs = '0;
  logic [31:0] previous_exceptions = '0;

  initial begin
    for (int i = 0; i < RING_BITS; i++) begin
      ring_origin[i] = -1;
    end
  end

  task automatic check_capture();
    logic [31:0] jobs;
    logic [31:0] exceptions;
    jobs = captured_bits[39:8];
    exceptions = captured_bits[71:40];
    capture_active = 1'b0;
    captures_checked++;
    if (capture_exact) begin
      if (jobs !== jobs_count || exceptions !== exceptions_count) begin
        fail($sformatf("ring reads jobs %0d exceptions %0d after the traffic, expected %0d and %0d",
                       jobs, exceptions, jobs_count, exceptions_count));
      end
    end
    if (capture_kept) begin
      if (capture_time > kept_limit) begin
        fail($sformatf("testbench captured at %0.1f ns, after the limit of %0.1f ns",
                       capture_time, kept_limit));
      end
      if (jobs !== kept_jobs || exceptions !== kept_exceptions) begin
        fail($sformatf("ring reads %0d/%0d %0.1f ns after the release of rst_n, expected %0d/%0d from before it",
                       jobs, exceptions, capture_time - core_sync_release_time, kept_jobs, kept_exceptions));
      end
    end
    if (!(capture_allow_zero && jobs == 0 && exceptions == 0)
        && !counters_held(jobs, exceptions, capture_from, capture_time)) begin
      fail($sformatf("ring reads jobs %0d exceptions %0d, a pair the counters did not hold from %0.1f to %0.1f ns",
                     jobs, exceptions, capture_from, capture_time));
    end
    if (previous_capture_valid && previous_capture_reset_events == capture_reset_events
        && (jobs < previous_jobs || exceptions < previous_exceptions)) begin
      fail($sformatf("ring counters went back from %0d/%0d to %0d/%0d",
                     previous_jobs, previous_exceptions, jobs, exceptions));
    end
    // A capture soon after rst_n may read the counts from before it, which the next capture
    // would then seem to undercut, so it is no reference for the next one
    previous_capture_valid = !capture_kept && !capture_spans_reset;
    previous_capture_reset_events = capture_reset_events;
    previous_jobs = jobs;
    previous_exceptions = exceptions;
  endtask

  task automatic check_ring_out();
    int origin;
    if (ring_known[0]) begin
      if (ring_out !== ring_value[0]) begin
        fail($sformatf("ring_out is %b, expected %b", ring_out, ring_value[0]));
      end
      return;
    end
    origin = ring_origin[0];
    if (origin < 8 || !capture_active) begin
      return;
    end
    if ($isunknown(ring_out)) begin
      fail("ring_out unknown during a counter read-out");
    end else if (captured_seen[origin]) begin
      if (captured_bits[origin] !== ring_out) begin
        fail("ring_out changed without a shift");
      end
    end else begin
      captured_bits[origin] = ring_out;
      captured_seen[origin] = 1'b1;
      if (origin == RING_BITS - 1) begin
        check_capture();
      end
    end
  endtask

  // Window in which the captured pair must have been held
  task automatic start_capture(real at_time);
    real from_time;
    int index;
    from_time = at_time - SNAPSHOT_WINDOW_NS;
    capture_spans_reset = 1'b0;
    for (int n = core_resets - 1; n >= 0 && n > core_resets - RESET_HISTORY; n--) begin
      index = n % RESET_HISTORY;
      if (at_time >= core_assert_time[index]
          && (core_release_time[index] < 0.0 || at_time <= core_release_time[index] + CORE_RESET_SNAPSHOT_NS)) begin
        capture_spans_reset = 1'b1;
        if (core_assert_time[index] - SNAPSHOT_WINDOW_NS < from_time) begin
          from_time = core_assert_time[index] - SNAPSHOT_WINDOW_NS;
        end
      end
    end
    capture_allow_zero = at_time <= ring_release_time + SNAPSHOT_WINDOW_NS;
    if (capture_allow_zero) begin
      if (ring_assert_time - SNAPSHOT_WINDOW_NS < from_time) begin
        from_time = ring_assert_time - SNAPSHOT_WINDOW_NS;
      end
    end
    capture_from = from_time;
    ring_known[71:8] = '0;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_origin[i] = (i >= 8) ? i : -1;
    end
    capture_active = 1'b1;
    capture_time = at_time;
    capture_exact = capture_exact_request;
    capture_exact_request = 1'b0;
    capture_kept = capture_kept_request;
    capture_kept_request = 1'b0;
    capture_reset_events = reset_events;
    captured_seen = '0;
  endtask

  task automatic ring_reset_model(real at_time);
    ring_value = '0;
    ring_value[7:0] = LANE_MASK;
    ring_known = '1;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_origin[i] = -1;
    end
    capture_active = 1'b0;
    ring_release_edges = 0;
    if (!ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_assert_time = $realtime;
      ring_enables = LANE_MASK;
      record_enables(at_time, LANE_MASK);
      reset_events++;
    end
    ring_armed = 1'b1;
  endtask

  task automatic ring_shift_model(logic in_bit);
    ring_value = {in_bit, ring_value[71:1]};
    ring_known = {1'b1, ring_known[71:1]};
    for (int i = 0; i < RING_BITS - 1; i++) begin
      ring_origin[i] = ring_origin[i + 1];
    end
    ring_origin[RING_BITS - 1] = -1;
  endtask

  task automatic ring_apply(ring_op_t op, real at_time);
    if (op.capture) begin
      ring_value[7:0] = ring_enables & LANE_MASK;
      ring_known[7:0] = '1;
      start_capture(at_time);
    end else if (op.update) begin
      if (ring_known[LANES - 1:0] != LANE_MASK[LANES - 1:0]) begin
        fail("testbench updates the enables from unknown ring bits");
      end
      ring_enables = ring_value[7:0] & LANE_MASK;
      record_enables(at_time, ring_enables);
    end else if (op.shift) begin
      ring_shift_model(op.in_bit);
    end
  endtask

  task automatic ring_cycle();
    real edge_time;
    ring_op_t op;

    edge_time = $realtime + RING_PERIOD_NS / 2.0;
    if (ring_armed) begin
      check_ring_out();
    end

    if (ring_reset_remaining > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_remaining--;
    end else begin
      ring_rst_n = 1'b1;
    end

    op = '0;
    op.in_bit = source.word() & 1;
    if (ring_ops.size() > 0) begin
      op = ring_ops.pop_front();
    end
    ring_shift = op.shift;
    ring_capture = op.capture;
    ring_update = op.update;
    ring_in = op.in_bit;

    if (!ring_rst_n) begin
      ring_reset_model(edge_time);
    end else if (ring_armed) begin
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_release_time = $realtime;
      end
      ring_release_edges++;
      if (ring_release_edges >= RING_ACTING_EDGE) begin
        ring_apply(op, edge_time);
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      ring_cycle();
    end
  end

  // Sequence helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(request_t request, int gap);
    stimulus.push_back('{request, gap});
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((stimulus.size() != 0 || presenting || pending.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d results still outstanding after %0d cycles", pending.size(), limit));
    end
  endtask

  task automatic stop_traffic();
    auto_traffic = 1'b0;
    while (stimulus.size() != 0 || presenting) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_core_reset();
    while (clock_reset_remaining != 0 || !rst_n) begin
      @(posedge clk);
    end
  endtask

  task automatic pulse_core_reset(int hold_cycles);
    clock_reset_remaining = hold_cycles;
    wait_core_reset();
  endtask

  task automatic pulse_ring_reset(int hold_cycles);
    ring_reset_remaining = hold_cycles;
    while (ring_reset_remaining != 0 || !ring_rst_n) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_push(logic shift, logic capture, logic update, logic in_bit);
    ring_op_t op;
    op.shift = shift;
    op.capture = capture;
    op.update = update;
    op.in_bit = in_bit;
    ring_ops.push_back(op);
  endtask

  task automatic ring_idle(int count);
    repeat (count) begin
      ring_push(1'b0, 1'b0, 1'b0, source.word() & 1);
    end
  endtask

  task automatic ring_wait();
    while (ring_ops.size() != 0) begin
      @(negedge ring_clk);
    end
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [71:0] value);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_push(1'b1, 1'b0, 1'b0, value[i]);
    end
  endtask

  // Capture, shift the whole ring out (its counters are checked) and keep the enables
  task automatic ring_read(bit exact);
    capture_exact_request = exact;
    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
    ring_write(source.ring_value(ring_enables | (~LANE_MASK & 8'(source.word()))));
    ring_wait();
    if (capture_active) begin
      fail("capture read-out did not complete");
    end
  endtask

  // Capture and read, write new enables (bits above LANES random) and update
  task automatic set_enables(logic [7:0] enables);
    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
    ring_write(source.ring_value((enables & LANE_MASK) | (~LANE_MASK & 8'(source.word()))));
    ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
    ring_wait();
  endtask

  // Nine enable patterns stacked in the ring, stepped by eight shifts and an update each
  task automatic step_enables(logic [7:0] patterns [9], int dwell_limit);
    logic [71:0] value;
    for (int i = 0; i < 9; i++) begin
      value[8 * i +: 8] = patterns[i];
    end
    ring_write(value);
    for (int i = 0; i < 9; i++) begin
      ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
      ring_idle(source.below(dwell_limit + 1));
      if (i < 8) begin
        for (int k = 0; k < 8; k++) begin
          ring_push(1'b1, 1'b0, 1'b0, source.word() & 1);
        end
      end
    end
    ring_wait();
  endtask

  // Enables other than the given ones, with at least one lane on
  function automatic logic [7:0] other_enables(logic [7:0] enables);
    logic [7:0] other;
    other = enables;
    for (int attempt = 0; attempt < 20 && (other == enables || other == 0); attempt++) begin
      other = 8'(source.word()) & LANE_MASK;
    end
    return other | (~LANE_MASK & 8'(source.word()));
  endfunction

  // Two or three ring controls at once: capture wins over update, update over shift. The ring
  // holds other enables each time, so an operation that acts wrongly changes the enables.
  task automatic ring_priorities();
    logic [7:0] original;
    original = ring_enables;
    ring_write(source.ring_value(other_enables(original)));
    ring_push(1'b0, 1'b1, 1'b1, source.word() & 1);
    ring_push(1'b1, 1'b1, 1'b1, source.word() & 1);
    ring_push(1'b1, 1'b1, 1'b0, source.word() & 1);
    ring_write(source.ring_value(other_enables(original)));
    ring_push(1'b1, 1'b0, 1'b1, source.word() & 1);
    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
    ring_write(source.ring_value(original));
    ring_push(1'b0, 1'b0, 1'b1, source.word() & 1);
    ring_wait();
  endtask

  // Products accepted in a window of full-rate traffic, which must have filled every enabled lane's
  // slots. Each lane then takes one a frame, so a lane missing from the enables shows as too few
  // and a lane still in use after its enable fell as too many.
  task automatic expect_rate(int window, int lanes_enabled);
    int products_at_start;
    int minimum;
    int maximum;
    products_at_start = products_accepted;
    cycles(window);
    minimum = (9 * window * lanes_enabled) / (10 * LANE_FRAME_CYCLES);
    maximum = lanes_enabled * (window / LANE_FRAME_CYCLES + 1) + 1;
    $display("rate: %0d lanes, %0d products in %0d cycles, limits %0d and %0d", lanes_enabled,
             products_accepted - products_at_start, window, minimum, maximum);
    if (products_accepted - products_at_start < minimum) begin
      fail($sformatf("%0d products accepted in %0d cycles with %0d lanes, expected at least %0d",
                     products_accepted - products_at_start, window, lanes_enabled, minimum));
    end
    if (products_accepted - products_at_start > maximum) begin
      fail($sformatf("%0d products accepted in %0d cycles with %0d lanes, expected at most %0d",
                     products_accepted - products_at_start, window, lanes_enabled, maximum));
    end
  endtask

  // Tests
  // Full-length products at full rate on every lane, for the block and lane intervals
  task automatic test_workload();
    int count;
    int first;
    int last;
    real interval;
    real start_time;

    start_time = $realtime;
    record_edges = 1'b1;
    idle_garbage = 1'b0;
    for (int i = 0; i < 2400; i++) begin
      send(source.random_request(0, 1'b1), 0);
    end
    while (stimulus.size() > 200) begin
      ring_read(1'b0);
    end
    drain(4000);

    count = result_edges.size();
    first = 20;
    last = count - 1;
    if (last - first < 1000) begin
      fail($sformatf("only %0d results recorded", count));
    end else begin
      interval = real'(result_edges[last] - result_edges[first]) / real'(last - first);
      $display("FIGURE lane_interval_cycles %0.2f", interval * LANES);
      $display("FIGURE block_interval_cycles %0.3f", interval);
      if (interval * LANES > LANE_INTERVAL_LIMIT + 1e-9) begin
        fail($sformatf("lane interval %0.2f cycles, more than %0.0f", interval * LANES, LANE_INTERVAL_LIMIT));
      end
      if (interval > BLOCK_INTERVAL_LIMIT + 1e-9) begin
        fail($sformatf("block interval %0.3f cycles, more than %0.1f", interval, BLOCK_INTERVAL_LIMIT));
      end
    end
    if (enables_steady(start_time, $realtime) != LANE_MASK) begin
      fail($sformatf("only lanes %b enabled throughout the workload", enables_steady(start_time, $realtime)));
    end
    record_edges = 1'b0;
  endtask

  task automatic test_latency();
    int largest;
    request_t request;

    largest = -1;
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0: request = source.make(15, 7, STYLE_UNIFORM);
        1: request = source.make(0, 0, STYLE_UNIFORM);
        2: request = source.make(15, 7, STYLE_NINES);
        3: request = source.make(source.below(16), source.below(8), STYLE_SPARSE);
        4: request = source.make(7, 3, STYLE_ZERO);
        default: request = source.corrupt(source.make(15, 7, STYLE_UNIFORM));
      endcase
      latencies.delete();
      send(request, 0);
      drain(200);
      cycles(24);
      if (latencies.size() != 1) begin
        fail("isolated request did not give one result");
        continue;
      end
      if (latencies[0] > largest) begin
        largest = latencies[0];
      end
      if (!compute(request).exception && latencies[0] != PRODUCT_LATENCY) begin
        fail($sformatf("isolated product took %0d edges, expected %0d", latencies[0], PRODUCT_LATENCY));
      end
    end
    $display("FIGURE latency_cycles %0d", largest);
    if (largest > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles, more than %0d", largest, LATENCY_LIMIT));
    end
  endtask

  task automatic test_operands();
    request_t request;
    logic [3:0] value;

    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // Typed-in products
    for (int i = 0; i < case_count; i++) begin
      send(case_request(i), source.below(2));
    end

    // Every length pair, largest and random digits
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 8; b++) begin
        send(source.make(a, b, STYLE_NINES), 0);
        send(source.make(a, b, STYLE_MIXED), 0);
      end
    end

    // Every sign code pair
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        request = source.make(source.below(16), source.below(8), STYLE_MIXED);
        request = set_nibble(request, 1'b0, 2 * int'(request.multiplicand_len) + 1, 4'(a));
        request = set_nibble(request, 1'b1, 2 * int'(request.multiplier_len) + 1, 4'(b));
        send(request, 0);
      end
    end

    // An invalid digit at every position of every length
    for (int a = 0; a < 16; a++) begin
      for (int k = 0; k <= 2 * a; k++) begin
        value = 4'hA + 4'((k + a) % 6);
        send(set_nibble(source.make(a, source.below(8), STYLE_MIXED), 1'b0, k, value), 0);
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k <= 2 * b; k++) begin
        value = 4'hA + 4'((k + b) % 6);
        send(set_nibble(source.make(source.below(16), b, STYLE_MIXED), 1'b1, k, value), 0);
      end
    end

    // Every invalid digit code at every position of the longest fields
    for (int code = 10; code < 16; code++) begin
      for (int k = 0; k < 31; k++) begin
        send(set_nibble(source.make(15, 7, STYLE_UNIFORM), 1'b0, k, 4'(code)), 0);
      end
      for (int k = 0; k < 15; k++) begin
        send(set_nibble(source.make(15, 7, STYLE_UNIFORM), 1'b1, k, 4'(code)), 0);
      end
    end

    // Every invalid sign at every length
    for (int code = 0; code < 10; code++) begin
      for (int a = 0; a < 16; a++) begin
        send(set_nibble(source.make(a, source.below(8), STYLE_MIXED), 1'b0, 2 * a + 1, 4'(code)), 0);
      end
      for (int b = 0; b < 8; b++) begin
        send(set_nibble(source.make(source.below(16), b, STYLE_MIXED), 1'b1, 2 * b + 1, 4'(code)), 0);
      end
    end

    // Zero and minus zero with every valid sign pair
    for (int a = 10; a < 16; a++) begin
      for (int b = 10; b < 16; b++) begin
        request = source.make(source.below(16), source.below(8), STYLE_ZERO);
        request = set_nibble(request, 1'b0, 2 * int'(request.multiplicand_len) + 1, 4'(a));
        request = set_nibble(request, 1'b1, 2 * int'(request.multiplier_len) + 1, 4'(b));
        send(request, 0);
        request = source.make(15, source.below(8), STYLE_UNIFORM);
        request.multiplier = '0;
        request = set_nibble(request, 1'b1, 2 * int'(request.multiplier_len) + 1, 4'(b));
        request = set_nibble(request, 1'b0, 31, 4'(a));
        send(request, 0);
      end
    end

    // Long carry chains in the lane adder
    for (int i = 0; i < 300; i++) begin
      send(source.make(source.percent(50) ? 15 : source.below(16), source.below(8), STYLE_RUNS), 0);
    end

    // Random lengths and digits, bytes past the length random
    for (int i = 0; i < 200; i++) begin
      send(source.random_request(5, 1'b0), source.below(3));
    end

    while (stimulus.size() > 300) begin
      ring_read(1'b0);
    end
    drain(8000);
  endtask

  // F1: result backpressure over several resolutions on every lane
  task automatic test_backpressure_f1();
    auto_gap_limit = 0;
    auto_exception_percent = 10;
    auto_traffic = 1'b1;

    ready_mode = READY_NEVER;
    cycles(400);
    if (outstanding_peak < 2 * LANES) begin
      fail($sformatf("only %0d requests taken under backpressure", outstanding_peak));
    end
    ready_mode = READY_ALWAYS;
    cycles(1);
    ready_mode = READY_NEVER;
    cycles(150);
    ring_read(1'b0);
    ready_mode = READY_TOGGLE;
    cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    cycles(500);
    ready_mode = READY_ALWAYS;
    cycles(100);

    // Exceptions alone fill the order queue
    auto_exception_percent = 100;
    ready_mode = READY_NEVER;
    cycles(200);
    if (pending.size() < QUEUE_DEPTH) begin
      fail($sformatf("only %0d exceptions outstanding under backpressure", pending.size()));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    auto_exception_percent = 30;
    cycles(400);

    // Long stall with a mix, released slowly
    ready_mode = READY_NEVER;
    auto_exception_percent = 5;
    auto_full_length = 1'b1;
    cycles(600);
    ready_mode = READY_RANDOM;
    ready_percent = 5;
    cycles(600);
    auto_full_length = 1'b0;
    ready_mode = READY_ALWAYS;
    stop_traffic();
    drain(3000);
  endtask

  // F2: enables changed through the ring during full-rate traffic
  task automatic test_enables_f2();
    logic [7:0] patterns [9];
    logic [7:0] walk [15];

    auto_gap_limit = 0;
    auto_exception_percent = 5;
    auto_traffic = 1'b1;
    cycles(100);

    // Falling, rising, all off and back on, each held long enough to check the rate
    walk = '{8'b01111, 8'b00111, 8'b10101, 8'b11101, 8'b00000, 8'b10000, 8'b00000, 8'b00001,
             8'b11111, 8'b01010, 8'b10101, 8'b01000, 8'b00000, 8'b10110, 8'b11111};
    foreach (walk[i]) begin
      set_enables(walk[i]);
      if ((walk[i] & LANE_MASK) == 0) begin
        cycles(400);
        if (pending.size() != 0) begin
          fail($sformatf("%0d jobs unfinished with every lane disabled", pending.size()));
        end
      end else begin
        cycles(60);
        expect_rate(320, $countones(walk[i] & LANE_MASK));
      end
    end

    // Fast steps, eight shifts and an update apart
    patterns = '{8'b00001, 8'b00010, 8'b00100, 8'b01000, 8'b10000, 8'b11000, 8'b00000, 8'b10001, 8'b11111};
    step_enables(patterns, 3);
    patterns = '{8'b01110, 8'b10001, 8'b11111, 8'b00000, 8'b10101, 8'b01010, 8'b10110, 8'b01111, 8'b11111};
    step_enables(patterns, 12);
    for (int round = 0; round < 2; round++) begin
      foreach (patterns[i]) begin
        patterns[i] = 8'(source.word());
      end
      patterns[8] = 8'hFF;
      step_enables(patterns, 6);
    end

    // Control priorities, then a read-back
    ring_priorities();
    ring_read(1'b0);
    expect_rate(320, LANES);
    stop_traffic();
    drain(3000);
  endtask

  // Round-robin placement: with n lanes and spacing s, n * s >= 32, every product meets an idle
  // lane and takes the uncontended latency
  task automatic light_stream(logic [7:0] lanes, int spacing);
    $display("light stream: lanes %b, one product every %0d cycles", lanes & LANE_MASK, spacing);
    set_enables(lanes);
    cycles(40);
    check_uncontended = 1'b1;
    for (int i = 0; i < 40; i++) begin
      send(source.make(source.below(16), source.below(8), STYLE_MIXED), spacing - 1);
    end
    drain(3000);
    check_uncontended = 1'b0;
  endtask

  // F3: one lane with back-to-back requests, then two and three lanes
  task automatic test_lanes_f3();
    logic [7:0] sets [13];
    logic [7:0] alone [2];

    light_stream(LANE_MASK, 7);
    light_stream(LANE_MASK, 9);
    light_stream(LANE_MASK, 12);
    light_stream(8'b00101, 17);
    light_stream(8'b01110, 11);
    light_stream(8'b01011, 12);
    light_stream(8'b00111, 12);
    light_stream(8'b10100, 16);
    light_stream(8'b11001, 11);
    light_stream(TOP_LANE_BIT, 32);

    auto_gap_limit = 0;
    auto_exception_percent = 0;
    sets = '{8'b00001, 8'b00010, 8'b00100, 8'b01000, 8'b10000, 8'b00011, 8'b01100, 8'b11000,
             8'b00101, 8'b10001, 8'b01001, 8'b00111, 8'b11100};
    foreach (sets[i]) begin
      if ((sets[i] & LANE_MASK) == 0) begin
        continue;
      end
      set_enables(sets[i]);
      auto_traffic = 1'b1;
      cycles(60);
      expect_rate(320, $countones(sets[i] & LANE_MASK));
      stop_traffic();
      drain(1000);
    end

    // Exceptions among back-to-back requests on the lowest and the highest lane
    auto_exception_percent = 10;
    alone = '{8'b00001, TOP_LANE_BIT};
    foreach (alone[i]) begin
      auto_traffic = 1'b1;
      set_enables(alone[i]);
      cycles(300);
      stop_traffic();
      drain(1000);
    end

    set_enables(8'hFF);
  endtask

  // F4: dispatch spacings of 19, 21, 22 and 25 cycles on one lane
  localparam int F4_SPACINGS [4] = '{19, 21, 22, 25};

  // One lane alone. With a single free lane req_ready, computed a cycle ahead, is high only on
  // every other cycle, so a request may wait one cycle.
  task automatic spacing_one_lane(int lane);
    int spacings [$];
    int seen;

    set_enables(8'(1 << lane));
    spacings = '{19, 19, 19, 21, 21, 21, 22, 22, 22, 25, 25, 25, 19, 21, 22, 25, 25, 22, 21, 19};
    for (int s = 9; s <= 40; s++) begin
      spacings.push_back(s);
    end
    accept_edges.delete();
    record_edges = 1'b1;
    send(source.make(15, 7, STYLE_UNIFORM), 0);
    foreach (spacings[i]) begin
      send(source.random_request(3, source.percent(50)), spacings[i] - 1);
    end
    drain(6000);
    record_edges = 1'b0;
    for (int i = 0; i < 20; i++) begin
      seen = accept_edges[i + 1] - accept_edges[i];
      if (seen < spacings[i] || seen > spacings[i] + 1) begin
        fail($sformatf("lane %0d alone: spacing %0d asked, %0d seen", lane, spacings[i], seen));
      end
    end
    cycles(40);
  endtask

  // Two lanes take requests in turn, so each lane's spacing is the sum of two port spacings
  task automatic spacing_two_lanes(logic [7:0] lanes);
    int first [$];
    int hits [4];
    int lane_spacing;

    set_enables(lanes);
    first = '{9, 10, 11, 11, 12, 10, 9, 13, 11, 10, 12, 12, 11, 14};
    hits = '{0, 0, 0, 0};
    for (int round = 0; round < 3; round++) begin
      accept_edges.delete();
      record_edges = 1'b1;
      send(source.make(15, 7, STYLE_UNIFORM), 0);
      foreach (first[i]) begin
        send(source.random_request(0, source.percent(50)), first[i] - 1);
      end
      drain(3000);
      record_edges = 1'b0;
      for (int i = 2; i < accept_edges.size(); i++) begin
        lane_spacing = accept_edges[i] - accept_edges[i - 2];
        foreach (F4_SPACINGS[k]) begin
          if (lane_spacing == F4_SPACINGS[k]) begin
            hits[k]++;
          end
        end
      end
      cycles(60);
    end
    $display("lanes %b: dispatch spacings %0d, %0d, %0d and %0d reached %0d, %0d, %0d and %0d times", lanes,
             F4_SPACINGS[0], F4_SPACINGS[1], F4_SPACINGS[2], F4_SPACINGS[3], hits[0], hits[1], hits[2], hits[3]);
    foreach (F4_SPACINGS[k]) begin
      if (hits[k] == 0) begin
        fail($sformatf("lanes %b: no dispatch spacing of %0d cycles reached", lanes, F4_SPACINGS[k]));
      end
    end
    cycles(40);
  endtask

  task automatic test_spacing_f4();
    spacing_one_lane(0);
    spacing_one_lane(LANES - 1);
    spacing_two_lanes(8'b0011);
    spacing_two_lanes(8'(1 | (1 << (LANES - 1))));
    set_enables(8'hFF);
  endtask

  // F5: rst_n pulsed at several phases of the counter handshake
  task automatic test_reset_f5();
    auto_gap_limit = 1;
    auto_exception_percent = 15;
    auto_traffic = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    cycles(600);
    ring_read(1'b0);

    for (int phase = 0; phase < 16; phase++) begin
      cycles(250 + phase * 7);
      if (phase % 5 == 4) begin
        ready_mode = READY_NEVER;
        cycles(60);
      end
      @(negedge ring_clk);
      cycles(phase % 9);
      pulse_core_reset(8 + phase % 6);
      ready_mode = READY_RANDOM;
      repeat ((phase * 3) % 23) @(negedge ring_clk);
      ring_read(1'b0);
    end
    stop_traffic();
    drain(3000);

    // Snapshot kept over rst_n
    for (int round = 0; round < 6; round++) begin
      snapshot_over_core_reset(round);
    end

    // Flags of the last result high, then the reset
    ready_mode = READY_ALWAYS;
    reset_after_flags(source.corrupt(source.make(15, 7, STYLE_UNIFORM)), 1'b1);
    reset_after_flags(source.make(source.below(16), source.below(8), STYLE_ZERO), 1'b1);
    reset_after_flags(source.corrupt(source.make(source.below(16), source.below(8), STYLE_MIXED)), 1'b0);
    reset_after_flags(source.make(15, 7, STYLE_ZERO), 1'b0);
  endtask

  // Traffic, an exact read, then rst_n alone and a capture before the counter handshake restarts
  task automatic snapshot_over_core_reset(int round);
    auto_traffic = 1'b1;
    ready_mode = READY_RANDOM;
    cycles(150 + 20 * round);
    stop_traffic();
    drain(3000);
    repeat (40) @(negedge ring_clk);
    ring_read(1'b1);
    if (jobs_count == 0) begin
      fail("testbench delivered no result before the reset");
    end
    kept_jobs = jobs_count;
    kept_exceptions = exceptions_count;

    @(negedge ring_clk);
    cycles((round * 4) % 9);
    pulse_core_reset(8 + round % 4);
    capture_kept_counts(round % 3);
  endtask

  // The clk side loads the holding register no sooner than 64 cycles after the synchronized release
  // and the ring copies it at the third ring_clk edge after that, so a capture up to two ring
  // periods past the load must still read kept_jobs and kept_exceptions from before the reset.
  task automatic capture_kept_counts(int early_periods);
    real limit;

    while (release_edges <= READY_AFTER_RESET_EDGES) begin
      @(posedge clk);
    end
    kept_limit = core_sync_release_time + HANDSHAKE_RESTART_CYCLES * clock_period_ns
                 + SNAPSHOT_COPY_PERIODS * RING_PERIOD_NS;
    limit = kept_limit - SNAPSHOT_KEPT_MARGIN_NS - early_periods * RING_PERIOD_NS;

    // Capture at the last ring_clk edge before the limit, queued one edge ahead
    @(posedge ring_clk);
    while ($realtime + 2 * RING_PERIOD_NS <= limit) begin
      @(posedge ring_clk);
    end
    capture_kept_request = 1'b1;
    ring_push(1'b0, 1'b1, 1'b0, source.word() & 1);
    ring_write(source.ring_value(ring_enables | (~LANE_MASK & 8'(source.word()))));
    ring_wait();
    if (capture_active) begin
      fail("capture read-out did not complete");
    end
  endtask

  // One request whose result raises a flag, taken or left waiting in the output register, then
  // rst_n and an idle stretch in which both flags must read 0
  task automatic reset_after_flags(request_t request, bit taken);
    result_t expected;
    int waited;

    expected = compute(request);
    if (!expected.zero && !expected.exception) begin
      fail($sformatf("testbench request raises no flag: %s", describe(request)));
    end
    ready_mode = taken ? READY_ALWAYS : READY_NEVER;
    send(request, 0);
    stop_traffic();
    waited = 0;
    while ((taken ? pending.size() != 0 : res_valid !== 1'b1) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail("no result before the flag reset");
    end
    cycles(3);
    pulse_core_reset(8);
    ready_mode = READY_ALWAYS;
    cycles(60);
  endtask

  // Result stalls on one lane
  localparam int R1_STALL_CYCLES [3] = '{100, 200, 450};
  localparam int R2_RELEASE_OFFSETS [12] = '{-2, -1, 0, 1, 2, 3, 4, 6, 9, 17, 60, 250};

  // F7: ring reset alone in mid-traffic, update and capture just after the release.
  // Operations on the first four edges after the release, of which the first two are ignored.
  localparam string F7_RELEASE_OPS [6] = '{"ucuc", "cucu", "ssuc", "uscu", "csss", "sucs"};

  // Enables before each ring reset, which must turn every lane back on
  localparam logic [7:0] F7_ENABLES [6] = '{8'b00011, 8'b00000, 8'b01000, 8'b10000, 8'b01111, 8'b10110};

  task automatic test_ring_reset_f7();
    auto_gap_limit = 0;
    auto_exception_percent = 10;
    auto_traffic = 1'b1;
    cycles(200);

    for (int round = 0; round < $size(F7_ENABLES); round++) begin
      set_enables(F7_ENABLES[round]);
      cycles(150);

      // Operations in reset are ignored. The queue runs in step with the reset count, so the
      // operations after it fall on the first edges after the release.
      ring_reset_remaining = 10 + round;
      ring_push(1'b0, 1'b1, 1'b0, 1'b0);
      ring_push(1'b0, 1'b0, 1'b1, 1'b0);
      ring_push(1'b1, 1'b0, 1'b0, 1'b0);
      ring_idle(7 + round);
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        case (F7_RELEASE_OPS[round][edge_index])
          "u": ring_push(1'b0, 1'b0, 1'b1, 1'b0);
          "c": ring_push(1'b0, 1'b1, 1'b0, 1'b0);
          default: ring_push(1'b1, 1'b0, 1'b0, 1'b1);
        endcase
      end
      ring_idle(2);
      ring_write(source.ring_value(LANE_MASK));
      ring_wait();
      expect_rate(320, LANES);
      ring_read(1'b0);
    end

    // Reset in the middle of a read-out
    ring_push(1'b0, 1'b1, 1'b0, 1'b0);
    ring_write(source.ring_value(LANE_MASK));
    repeat (30) @(negedge ring_clk);
    ring_ops.delete();
    pulse_ring_reset(9);
    ring_idle(4);
    ring_read(1'b0);
    stop_traffic();
    drain(3000);
  endtask

  // Everything at random
  task automatic test_random();
    int action;
    for (int step = 0; step < 40; step++) begin
      auto_gap_limit = source.percent(50) ? 0 : source.below(20);
      auto_exception_percent = source.below(25);
      auto_full_length = source.percent(25);
      auto_traffic = source.percent(90);
      case (source.below(4))
        0: ready_mode = READY_ALWAYS;
        1: ready_mode = READY_TOGGLE;
        2: begin
          ready_mode = READY_RANDOM;
          ready_percent = 10 + source.below(90);
        end
        default: ready_mode = source.percent(50) ? READY_NEVER : READY_ALWAYS;
      endcase
      action = source.below(20);
      if (action < 4) begin
        set_enables(8'(source.word()) | 8'(source.percent(70) ? LANE_MASK : 8'h00));
      end else if (action < 6) begin
        ring_read(1'b0);
      end else if (action == 6) begin
        ring_priorities();
      end else if (action == 7) begin
        pulse_core_reset(8 + source.below(20));
      end else if (action == 8) begin
        pulse_ring_reset(8 + source.below(4));
        ring_idle(4);
        ring_wait();
      end else if (action == 9) begin
        clock_reset_remaining = 8 + source.below(100);
        pulse_ring_reset(8 + source.below(4));
        wait_core_reset();
        ring_idle(4);
        ring_wait();
      end
      cycles(50 + source.below(250));
    end
    ready_mode = READY_ALWAYS;
    set_enables(8'hFF);
    stop_traffic();
    drain(3000);
  endtask

  // Requests for the one-lane stalls: full length, a top multiplier digit that is read, the product
  // sign given and a tag of its own
  function automatic request_t stall_request(bit minus, int tag);
    request_t request;
    request = source.make(15, 7, STYLE_UNIFORM);
    request = set_nibble(request, 1'b1, 0, 4'(1 + source.below(9)));
    request = set_nibble(request, 1'b0, 31, 4'hC);
    request = set_nibble(request, 1'b1, 15, minus ? 4'hD : 4'hC);
    request.tag = 6'(tag);
    return request;
  endfunction

  // R1: one lane alone with res_ready low. The output register, the lane's result register and the
  // third job, which waits to resolve after its last read, hold one job each, and the four slots
  // the rest, the seventh job in the third one's slot.
  task automatic stall_slot(int lane);
    int accepted_at_start;
    int accepted;
    bit minus;

    set_enables(8'(1 << lane));
    cycles(40);
    for (int round = 0; round < 2 * $size(R1_STALL_CYCLES); round++) begin
      ready_mode = READY_NEVER;
      cycles(2);
      accepted_at_start = accepted_count;
      for (int job = 1; job <= 10; job++) begin
        // The third and seventh jobs share a slot, with opposite signs in both orders
        if (job == 3 || job == 7) begin
          minus = (job == 3) ^ (round % 2 == 0);
        end else begin
          minus = source.percent(50);
        end
        send(stall_request(minus, 10 * round + job), 0);
      end

      cycles(R1_STALL_CYCLES[round / 2]);
      accepted = accepted_count - accepted_at_start;
      $display("stall_slot_r1: lane %0d, %0d requests accepted with res_ready low for %0d cycles",
               lane, accepted, R1_STALL_CYCLES[round / 2]);
      if (accepted != STALL_ACCEPTED) begin
        fail($sformatf("%0d requests accepted on lane %0d with res_ready low, expected %0d",
                       accepted, lane, STALL_ACCEPTED));
      end
      if (!presenting) begin
        fail("no request left waiting at the end of the stall");
      end
      ready_mode = READY_ALWAYS;
      drain(1000);
      cycles(40);
    end
  endtask

  task automatic test_stall_slot_r1();
    stall_slot(0);
    stall_slot(TOP_LANE);
    set_enables(8'hFF);
  endtask

  // R2: the third job on one lane stalls at its 15th step with its last word in the read register.
  // Its multiplier is zero below the top digit but for at most one digit. At the release edge the
  // first job leaves and the output register takes the second from the lane's result register, so
  // the third job's last step comes one edge later and its result 3 edges after that.
  task automatic stall_word(int lane);
    request_t request;
    int stall_edge;
    int release_edge;
    int expected_latency;
    int stalled;

    set_enables(8'(1 << lane));
    cycles(40);
    stalled = 0;
    for (int kind = 0; kind < 3; kind++) begin
      foreach (R2_RELEASE_OFFSETS[i]) begin
        ready_mode = READY_NEVER;
        cycles(2);
        accept_edges.delete();
        latencies.delete();
        record_edges = 1'b1;
        for (int job = 1; job <= 8; job++) begin
          request = stall_request(source.percent(50), 8 * i + job);
          if (job == 3) begin
            request.multiplier[59:4] = '0;
            case (kind)
              0: begin
                request.multiplicand = {4'h1, 4'hC, 120'h0};
                request.multiplicand_len = 4'd0;
                request.multiplier[63:60] = 4'h1;
              end
              1: request.multiplier[63:60] = 4'h9;
              default: request = set_nibble(request, 1'b1, 1 + source.below(14), 4'(1 + source.below(9)));
            endcase
          end
          send(request, 0);
        end

        while (accept_edges.size() == 0) begin
          @(posedge clk);
        end
        stall_edge = accept_edges[0] + LAST_STEP_EDGE + 2 * LANE_FRAME_CYCLES;
        release_edge = stall_edge + R2_RELEASE_OFFSETS[i];
        while (edge_count < release_edge - 1) begin
          @(posedge clk);
          #(clock_period_ns / 8.0);
        end
        ready_mode = READY_ALWAYS;
        drain(1000);
        record_edges = 1'b0;

        if (release_edge >= stall_edge) begin
          stalled++;
        end
        expected_latency = (release_edge >= stall_edge ? release_edge + 1 : stall_edge)
                           + PRODUCT_LATENCY - LAST_STEP_EDGE - accept_edges[2];
        if (latencies.size() < 3) begin
          fail("stalled job gave no result");
        end else if (latencies[2] != expected_latency) begin
          fail($sformatf("job stalled %0d cycles took %0d edges, expected %0d",
                         release_edge - stall_edge + 1, latencies[2], expected_latency));
        end
        cycles(40);
      end
    end
    $display("stall_word_r2: lane %0d, %0d releases after the stall began", lane, stalled);
  endtask

  task automatic test_stall_word_r2();
    stall_word(0);
    stall_word(TOP_LANE);
    set_enables(8'hFF);
  endtask

  // R3: requests back to back on idle lanes, with the accept edges given from the first
  task automatic back_to_back(logic [7:0] lanes, bit exception_first, int expected [$]);
    request_t request;

    set_enables(lanes);
    cycles(40);
    for (int round = 0; round < 3; round++) begin
      accept_edges.delete();
      record_edges = 1'b1;
      foreach (expected[i]) begin
        request = source.make(round == 0 ? 15 : source.below(16), round == 0 ? 7 : source.below(8), STYLE_MIXED);
        if (i == 0 && exception_first) begin
          request = source.corrupt(request);
        end
        send(request, 0);
      end
      drain(1000);
      record_edges = 1'b0;

      if (accept_edges.size() != expected.size()) begin
        fail($sformatf("lanes %b: %0d of %0d requests accepted", lanes, accept_edges.size(), expected.size()));
        continue;
      end
      $display("back_to_back_r3: lanes %b, %s first, accepted at +%0d, +%0d", lanes,
               exception_first ? "exception" : "product", accept_edges[1] - accept_edges[0],
               accept_edges[accept_edges.size() - 1] - accept_edges[0]);
      foreach (expected[i]) begin
        if (accept_edges[i] - accept_edges[0] != expected[i]) begin
          fail($sformatf("lanes %b: request %0d accepted %0d edges after the first, expected %0d",
                         lanes, i, accept_edges[i] - accept_edges[0], expected[i]));
        end
      end
      cycles(40);
    end
  endtask

  task automatic test_back_to_back_r3();
    int every_lane [$];

    back_to_back(8'b00001, 1'b0, '{0, DISPATCH_SPACING});
    back_to_back(8'b00010, 1'b0, '{0, DISPATCH_SPACING});
    back_to_back(8'b01000, 1'b0, '{0, DISPATCH_SPACING});
    back_to_back(TOP_LANE_BIT, 1'b0, '{0, DISPATCH_SPACING});
    back_to_back(8'b00101, 1'b0, '{0, 1, DISPATCH_SPACING, DISPATCH_SPACING + 1});
    back_to_back(TOP_LANE_BIT | 8'b00001, 1'b0, '{0, 1, DISPATCH_SPACING, DISPATCH_SPACING + 1});
    back_to_back(8'b00001, 1'b1, '{0, EXCEPTION_RETURN_EDGES, EXCEPTION_RETURN_EDGES + DISPATCH_SPACING});
    back_to_back(8'b01000, 1'b1, '{0, EXCEPTION_RETURN_EDGES, EXCEPTION_RETURN_EDGES + DISPATCH_SPACING});
    back_to_back(TOP_LANE_BIT, 1'b1, '{0, EXCEPTION_RETURN_EDGES, EXCEPTION_RETURN_EDGES + DISPATCH_SPACING});

    // Every lane takes one request on consecutive edges, and the first lane the next one
    for (int lane = 0; lane < LANES; lane++) begin
      every_lane.push_back(lane);
    end
    every_lane.push_back(DISPATCH_SPACING);
    back_to_back(LANE_MASK, 1'b0, every_lane);
    set_enables(8'hFF);
  endtask

  // R4: rst_n swept over one period of the counter handshake
  localparam int R4_ROUNDS = 20;
  localparam int R4_STEP_CYCLES = 3;
  localparam int R4_COUNT = 31;

  // Exceptions only, so that all are delivered long before the handshake restarts
  task automatic send_exceptions(int count);
    repeat (count) begin
      send(source.corrupt(source.make(source.below(16), source.below(8), STYLE_MIXED)), 0);
    end
  endtask

  // After each rst_n the counts come back to the same value before the clk side reloads the
  // holding register, so the snapshot reads that value throughout. The sweep places the second
  // reset of each round from the reload edge to 57 cycles after it, which covers the request before
  // and after its acknowledge, the return phase and the idle gap. The ring module asserts that the
  // holding register never changes while the ring side may copy it.
  task automatic test_hold_reset_r4();
    ready_mode = READY_ALWAYS;
    pulse_core_reset(8);
    send_exceptions(R4_COUNT);
    drain(1000);
    repeat (12) @(negedge ring_clk);
    ring_read(1'b1);

    for (int round = 0; round < R4_ROUNDS; round++) begin
      pulse_core_reset(8 + round % 5);
      send_exceptions(R4_COUNT);
      drain(1000);
      kept_jobs = jobs_count;
      kept_exceptions = exceptions_count;
      while (release_edges < READY_AFTER_RESET_EDGES + HANDSHAKE_RESTART_CYCLES + R4_STEP_CYCLES * round) begin
        @(posedge clk);
      end

      // The counts come back while the capture reads the kept ones
      pulse_core_reset(8 + (round + 2) % 5);
      send_exceptions(R4_COUNT);
      capture_kept_counts(round % 3);
      drain(1000);
      repeat (12) @(negedge ring_clk);
    end
    ring_read(1'b1);
  endtask

  // Second review: the four directed runs in one
  task automatic test_review_r();
    test_stall_slot_r1();
    test_stall_word_r2();
    test_back_to_back_r3();
    test_hold_reset_r4();
  endtask

  // Common end: idle port, exact counters
  task automatic finish_test();
    auto_traffic = 1'b0;
    ready_mode = READY_ALWAYS;
    if (ring_enables != LANE_MASK) begin
      set_enables(8'hFF);
    end
    stop_traffic();
    drain(5000);
    cycles(20);
    @(negedge clk);
    if (req_ready !== 1'b1) begin
      fail("req_ready low on an idle unit with every lane enabled");
    end
    repeat (40) @(negedge ring_clk);
    ring_read(1'b1);
    $display("test %s: %0d requests, %0d results, %0d exceptions, %0d ring reads, peak %0d outstanding",
             test_name, accepted_count, delivered_count, exceptions_delivered, captures_checked, outstanding_peak);
  endtask

  // Watchdog
  initial begin
    #(150_000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(seed);
    core_assert_time[0] = RESET_START_NS;
    core_release_time[0] = -1.0;
    core_resets = 1;

    check_model();

    // Both resets at start, with the clocks running
    while (!armed || !rst_n || !ring_armed || ring_release_edges < 4) begin
      @(posedge clk);
    end
    cycles(8);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "operands": test_operands();
      "backpressure_f1": test_backpressure_f1();
      "enables_f2": test_enables_f2();
      "lanes_f3": test_lanes_f3();
      "spacing_f4": test_spacing_f4();
      "reset_f5": test_reset_f5();
      "ring_reset_f7": test_ring_reset_f7();
      "random": test_random();
      "stall_slot_r1": test_stall_slot_r1();
      "stall_word_r2": test_stall_word_r2();
      "back_to_back_r3": test_back_to_back_r3();
      "hold_reset_r4": test_hold_reset_r4();
      "review_r": test_review_r();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
    finish_run();
  end

endmodule
