// Carry-save decimal accumulator and low product register.
// Every step adds the registered table word to the stored digits and carries, S(i) = D(i) + C(i) +
// M(i), keeps S(i+1) mod 10 as the new D(i) and S(i) >= 10 as the new C(i), and shifts S(0) mod 10
// into the low product register. The first step of a job ignores the stored state. The next-state
// vectors also go to the lane adder, which resolves them after the last step.
module dmu_accumulator (
  input  logic         clk,
  input  logic         step,
  input  logic         test_enable,
  input  logic         first_step,
  input  logic [127:0] multiple,
  output logic [123:0] digits_next,
  output logic [30:0]  carries_next,
  output logic [59:0]  low_product
);

  // The running sum stays below 10^31, because every word is below 9 * 10^31, so D and C need no
  // positions 31 and 32 and S(31) is the word's top digit alone.
  localparam int DIGITS = 31;

  logic         step_clk;
  logic [123:0] digits;
  logic [30:0]  carries;
  logic [3:0]   residue [DIGITS+1];

  dmu_clock_gate u_step_gate (
    .clk(clk),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  // Digit adders
  for (genvar i = 0; i < DIGITS; i++) begin : digit_gen
    logic [3:0] kept_digit;
    logic       kept_carry;
    logic [4:0] total;

    assign kept_digit = digits[4*i +: 4] & {4{~first_step}};
    assign kept_carry = carries[i] & ~first_step;
    assign total = {1'b0, kept_digit} + {1'b0, multiple[4*i +: 4]} + {4'd0, kept_carry};
    assign carries_next[i] = total >= 5'd10;
    assign residue[i] = carries_next[i] ? total[3:0] + 4'd6 : total[3:0];
  end

  assign residue[DIGITS] = multiple[127:124];

  // Shift by one digit
  for (genvar i = 0; i < DIGITS; i++) begin : shift_gen
    assign digits_next[4*i +: 4] = residue[i+1];
  end

  // State and retired digits
  always_ff @(posedge step_clk) begin
    digits <= digits_next;
    carries <= carries_next;
    low_product <= {residue[0], low_product[59:4]};
  end

endmodule
