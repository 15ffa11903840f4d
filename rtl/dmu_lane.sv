// One multiply lane: job slots, multiple builder, table, accumulator, lane adder and result register.
// A dispatched job takes the next of four slots, and in the nine cycles that follow the builder
// writes its nine multiples into the slot's table words, taking the lane adder for 3x, 6x, 7x and
// 9x on every cycle that resolution leaves free. Jobs then run in dispatch order through the
// accumulator, one table word per multiplier digit, and after the 15th step the lane adder turns
// the carry-save digits into the upper product digits for the result register.
module dmu_lane (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         job_valid,
  input  logic [127:0] job_multiplicand,
  input  logic [59:0]  job_multiplier,
  input  logic         job_negative,
  input  logic [5:0]   job_tag,
  output logic         slot_release,
  output logic         result_full,
  output logic [187:0] result_digits,
  output logic         result_negative,
  output logic         result_zero,
  output logic [5:0]   result_tag,
  input  logic         result_take
);

  localparam int SLOTS = 4;
  localparam int LAST_DIGIT = 14;
  localparam int WRITES = 9;
  localparam int PASSES = 4;

  logic         resetting;

  // Slots
  logic [1:0]   next_slot;
  logic [1:0]   build_slot;
  logic [3:0]   built;
  logic [59:0]  slot_multiplier [SLOTS];
  logic         slot_negative [SLOTS];
  logic [5:0]   slot_tag [SLOTS];

  // Builder
  logic         multiplicand_clk;
  logic [123:0] times_one;
  logic [127:0] times_two;
  logic [127:0] times_four;
  logic [127:0] times_five;
  logic [127:0] times_eight;
  logic [3:0]   build_count;
  logic [2:0]   pass_count;
  logic [2:0]   local_count;
  logic         building;
  logic         pass_load;
  logic [127:0] pass_addend;
  logic [124:0] pass_augend;
  logic         write_enable;
  logic [3:0]   write_multiple;
  logic [127:0] write_data;
  logic [3:0]   local_multiple;
  logic [127:0] local_data;
  logic [3:0]   pass_multiple;

  // Lane adder
  logic         operand_clk;
  logic         operand_load;
  logic [127:0] operand_addend;
  logic [124:0] operand_augend;
  logic [124:0] resolve_augend;
  logic         adder_pass_valid;
  logic [1:0]   adder_pass;
  logic         adder_resolve;
  logic [127:0] adder_sum;
  logic         sum_clk;
  logic [127:0] sum;
  logic         sum_pass_valid;
  logic [1:0]   sum_pass;
  logic         sum_resolve;

  // Reader
  logic         read_active;
  logic [1:0]   read_slot;
  logic [3:0]   read_digit;
  logic         start;
  logic         issue;
  logic         last_issue;
  logic [63:0]  read_multiplier;
  logic [3:0]   digit;
  logic         word_pending;
  logic         word_zero;
  logic         word_first;
  logic         word_last;
  logic [127:0] word;

  // Accumulator
  logic         accumulator_busy;
  logic         step_ready;
  logic         step_first;
  logic         step_last;
  logic         stall;
  logic         step;
  logic         resolve;
  logic [123:0] digits_next;
  logic [30:0]  carries_next;
  logic [59:0]  low_product;

  // Result
  logic         job_clk;
  logic         resolve_negative;
  logic [5:0]   resolve_tag;
  logic         result_clk;
  logic [183:0] result_product;

  // Clock gates open during reset so that the synchronous clears take effect
  assign resetting = ~rst_sync_n;

  // Slot registers
  for (genvar s = 0; s < SLOTS; s++) begin : slot_gen
    logic        slot_clk;
    logic [59:0] multiplier;
    logic        negative;
    logic [5:0]  tag;

    dmu_clock_gate u_slot_gate (
      .clk(clk),
      .enable((job_valid & (next_slot == s)) | resetting),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      multiplier <= job_multiplier;
      negative <= job_negative;
      tag <= job_tag;
    end

    assign slot_multiplier[s] = multiplier;
    assign slot_negative[s] = negative;
    assign slot_tag[s] = tag;
  end

  // Multiplicand, digit 31 is always zero
  dmu_clock_gate u_multiplicand_gate (
    .clk(clk),
    .enable(job_valid | resetting),
    .test_enable(scan_en),
    .gated_clk(multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    times_one <= job_multiplicand[123:0];
  end

  dmu_multiples u_multiples (
    .times_one(times_one),
    .times_two(times_two),
    .times_four(times_four),
    .times_five(times_five),
    .times_eight(times_eight)
  );

  // Build sequence
  // Writes go out on the nine edges after dispatch. A pass result is written two edges after its
  // operands load, and the digit-local multiples fill the other edges in the order 1x, 2x, 4x, 5x, 8x.
  assign building = build_count != 4'd0;
  assign pass_load = building & (pass_count != 3'(PASSES)) & ~resolve;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      build_count <= 4'd0;
      next_slot <= 2'd0;
    end else if (job_valid) begin
      build_count <= 4'd1;
      next_slot <= next_slot + 2'd1;
    end else if (build_count == 4'(WRITES)) begin
      build_count <= 4'd0;
    end else if (building) begin
      build_count <= build_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      build_slot <= next_slot;
      pass_count <= 3'd0;
      local_count <= 3'd0;
    end else begin
      pass_count <= pass_count + {2'd0, pass_load};
      local_count <= local_count + {2'd0, building & ~sum_pass_valid};
    end
  end

  // Pass operands: 3x = 2x + 1x, 6x = 5x + 1x, 7x = 5x + 2x, 9x = 8x + 1x
  always_comb begin
    case (pass_count[1:0])
      2'd0: begin
        pass_addend = times_two;
        pass_augend = {1'b0, times_one};
      end
      2'd1: begin
        pass_addend = times_five;
        pass_augend = {1'b0, times_one};
      end
      2'd2: begin
        pass_addend = times_five;
        pass_augend = times_two[124:0];
      end
      default: begin
        pass_addend = times_eight;
        pass_augend = {1'b0, times_one};
      end
    endcase
  end

  always_comb begin
    case (sum_pass)
      2'd0: pass_multiple = 4'd3;
      2'd1: pass_multiple = 4'd6;
      2'd2: pass_multiple = 4'd7;
      default: pass_multiple = 4'd9;
    endcase
  end

  always_comb begin
    case (local_count)
      3'd0: begin
        local_multiple = 4'd1;
        local_data = {4'd0, times_one};
      end
      3'd1: begin
        local_multiple = 4'd2;
        local_data = times_two;
      end
      3'd2: begin
        local_multiple = 4'd4;
        local_data = times_four;
      end
      3'd3: begin
        local_multiple = 4'd5;
        local_data = times_five;
      end
      default: begin
        local_multiple = 4'd8;
        local_data = times_eight;
      end
    endcase
  end

  // Table writes
  assign write_enable = building;
  assign write_multiple = sum_pass_valid ? pass_multiple : local_multiple;
  assign write_data = sum_pass_valid ? sum : local_data;

  // Built jobs wait in dispatch order
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      built <= 4'd0;
    end else begin
      if (build_count == 4'(WRITES)) begin
        built[build_slot] <= 1'b1;
      end
      if (start) begin
        built[read_slot] <= 1'b0;
      end
    end
  end

  // Reader
  // The next job starts reading when the accumulator is free or takes its last step on this edge,
  // which leaves one idle step between jobs.
  assign start = built[read_slot] & (~accumulator_busy | resolve);
  assign issue = read_active | start;
  assign last_issue = read_active & (read_digit == 4'(LAST_DIGIT));
  assign read_multiplier = {4'd0, slot_multiplier[read_slot]};
  assign digit = read_multiplier[{read_digit, 2'b00} +: 4];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_active <= 1'b0;
      read_slot <= 2'd0;
      read_digit <= 4'd0;
      slot_release <= 1'b0;
      accumulator_busy <= 1'b0;
      word_pending <= 1'b0;
    end else begin
      read_active <= issue & ~last_issue;
      read_slot <= read_slot + {1'b0, last_issue};
      slot_release <= last_issue;
      accumulator_busy <= start | (accumulator_busy & ~resolve);
      word_pending <= issue;
      if (last_issue) begin
        read_digit <= 4'd0;
      end else if (issue) begin
        read_digit <= read_digit + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_zero <= digit == 4'd0;
    word_first <= start;
    word_last <= last_issue;
  end

  // Sign and tag leave the slot with its last read
  dmu_clock_gate u_job_gate (
    .clk(clk),
    .enable(last_issue | resetting),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    resolve_negative <= slot_negative[read_slot];
    resolve_tag <= slot_tag[read_slot];
  end

  // Table
  dmu_table u_table (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_enable),
    .write_address({build_slot, write_multiple}),
    .write_data(write_data),
    .read_enable(issue & (digit != 4'd0)),
    .read_address({read_slot, digit}),
    .load(word_pending | resetting),
    .load_zero(word_zero),
    .read_data(word)
  );

  // Step control
  // Only the last step of a job can stall, on a full result register, so a stall never breaks the
  // accumulate loop. The take on the same edge is not awaited, because it comes from the result
  // port's ready late in the cycle and would reach every operand multiplexer.
  assign stall = step_ready & step_last & result_full;
  assign step = step_ready & ~stall;
  assign resolve = step & step_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_ready <= 1'b0;
    end else if (!stall) begin
      step_ready <= word_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      step_first <= word_first;
      step_last <= word_last;
    end
  end

  dmu_accumulator u_accumulator (
    .clk(clk),
    .step(step | resetting),
    .test_enable(scan_en),
    .first_step(step_first),
    .multiple(word),
    .digits_next(digits_next),
    .carries_next(carries_next),
    .low_product(low_product)
  );

  // Adder operands
  // The last step loads its next-state vectors straight into the operands, and builder passes take
  // the operands on every other edge.
  for (genvar i = 0; i < 31; i++) begin : carry_gen
    assign resolve_augend[4*i +: 4] = {3'd0, carries_next[i]};
  end

  assign resolve_augend[124] = 1'b0;
  assign operand_load = pass_load | resolve;

  dmu_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load | resetting),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (resolve) begin
      operand_addend <= {4'd0, digits_next};
      operand_augend <= resolve_augend;
    end else begin
      operand_addend <= pass_addend;
      operand_augend <= pass_augend;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      adder_pass_valid <= 1'b0;
      adder_resolve <= 1'b0;
      sum_pass_valid <= 1'b0;
      sum_resolve <= 1'b0;
    end else begin
      adder_pass_valid <= pass_load;
      adder_resolve <= resolve;
      sum_pass_valid <= adder_pass_valid;
      sum_resolve <= adder_resolve;
    end
  end

  always_ff @(posedge clk) begin
    adder_pass <= pass_count[1:0];
    sum_pass <= adder_pass;
  end

  // Lane adder and sum register
  dmu_decimal_adder u_adder (
    .addend(operand_addend),
    .augend({3'd0, operand_augend}),
    .sum(adder_sum)
  );

  dmu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(adder_pass_valid | adder_resolve | resetting),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= adder_sum;
  end

  // Result register
  // The product is below 10^46, so digit 46 is always zero and needs no register.
  dmu_clock_gate u_result_gate (
    .clk(clk),
    .enable(sum_resolve | resetting),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_product <= {sum[123:0], low_product};
    result_zero <= ~|{sum[123:0], low_product};
    result_negative <= resolve_negative;
    result_tag <= resolve_tag;
  end

  assign result_digits = {4'd0, result_product};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_full <= 1'b0;
    end else begin
      result_full <= sum_resolve | (result_full & ~result_take);
    end
  end

  // Checks
  // A resolution loads the result register only when it is empty or being emptied
  result_write_check : assert property (@(posedge clk) disable iff (!rst_sync_n) sum_resolve |-> (!result_full || result_take));

  // Builder and resolution never share the adder operands
  operand_share_check : assert property (@(posedge clk) disable iff (!rst_sync_n) !(adder_pass_valid && adder_resolve));

  // The four passes and five digit-local writes fit the nine write edges
  build_end_check : assert property (@(posedge clk) disable iff (!rst_sync_n) (build_count == 4'(WRITES)) |-> (pass_count == 3'(PASSES) && local_count == 3'(PASSES) && !sum_pass_valid));

  // The collector empties a full register only
  take_check : assert property (@(posedge clk) disable iff (!rst_sync_n) result_take |-> result_full);

endmodule
