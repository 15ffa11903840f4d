// 32-digit conditional speculative BCD adder.
// Each digit adds 6 to its binary sum when that sum is 9 or more, after "Design of Optimized
// Conditional Speculative Decimal Adders" (sections 2 and 3). The decimal carries are then the
// binary carries out of the digits, so a Kogge-Stone tree over the digit generate and propagate
// signals finds them, and each digit picks one of two precomputed sums.
module dmu_decimal_adder (
  input  logic [127:0] addend,
  input  logic [127:0] augend,
  output logic [127:0] sum
);

  localparam int DIGITS = 32;
  localparam int LEVELS = 5;

  logic [DIGITS-1:0]             digit_generate;
  logic [DIGITS-1:0]             digit_propagate;
  logic [LEVELS:0][DIGITS-1:0]   group_generate;
  logic [LEVELS:0][DIGITS-1:0]   group_propagate;
  logic [DIGITS-1:0]             carry;

  // Speculative digit sums and carry-select pairs
  for (genvar i = 0; i < DIGITS; i++) begin : digit_gen
    logic [4:0] binary_sum;
    logic [4:0] speculative;
    logic [3:0] sum_without_carry;
    logic [3:0] sum_with_carry;

    assign binary_sum = {1'b0, addend[4*i +: 4]} + {1'b0, augend[4*i +: 4]};
    assign speculative = (binary_sum >= 5'd9) ? binary_sum + 5'd6 : binary_sum;
    assign digit_generate[i] = speculative[4];
    assign digit_propagate[i] = &speculative[3:0];

    // A propagating digit holds 15 and falls back to 9 without a carry
    assign sum_without_carry = digit_propagate[i] ? 4'd9 : speculative[3:0];

    // Increment from the digit's own block propagates
    assign sum_with_carry[0] = ~speculative[0];
    assign sum_with_carry[1] = speculative[1] ^ speculative[0];
    assign sum_with_carry[2] = speculative[2] ^ (&speculative[1:0]);
    assign sum_with_carry[3] = speculative[3] ^ (&speculative[2:0]);

    assign sum[4*i +: 4] = carry[i] ? sum_with_carry : sum_without_carry;
  end

  // Kogge-Stone carry tree
  assign group_generate[0] = digit_generate;
  assign group_propagate[0] = digit_propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : level_gen
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < DIGITS; i++) begin : node_gen
      if (i >= SPAN) begin : merge_gen
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : keep_gen
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // No carry into digit 0, and the carry out of digit 31 is dropped
  assign carry = {group_generate[LEVELS][DIGITS-2:0], 1'b0};

endmodule
