// Digit-local multiples of the multiplicand.
// Digit i of 2x is 2 d(i) mod 10 plus one when d(i-1) is 5 or more, and digit i of 5x is 5 when
// d(i) is odd plus d(i-1) / 2. Neither needs a carry chain, so 4x and 8x are 2x applied two and
// three times. The top digit of every multiple only takes the carry of digit 30.
module dmu_multiples (
  input  logic [123:0] times_one,
  output logic [127:0] times_two,
  output logic [127:0] times_four,
  output logic [127:0] times_five,
  output logic [127:0] times_eight
);

  localparam int DIGITS = 32;

  logic [127:0] extended;

  // Doubled digit, {d mod 5, carry}, because 2 d mod 10 is even
  function automatic logic [3:0] doubled_digit(input logic [3:0] digit, input logic [3:0] lower);
    logic [3:0] residue;
    residue = (digit >= 4'd5) ? digit - 4'd5 : digit;
    return {residue[2:0], lower >= 4'd5};
  endfunction

  // Quintupled digit
  function automatic logic [3:0] quintupled_digit(input logic [3:0] digit, input logic [3:0] lower);
    logic [3:0] half;
    half = {1'b0, lower[3:1]};
    return digit[0] ? half + 4'd5 : half;
  endfunction

  assign extended = {4'd0, times_one};

  for (genvar i = 0; i < DIGITS; i++) begin : digit_gen
    logic [3:0] lower_one;
    logic [3:0] lower_two;
    logic [3:0] lower_four;

    if (i == 0) begin : bottom_gen
      assign lower_one = 4'd0;
      assign lower_two = 4'd0;
      assign lower_four = 4'd0;
    end else begin : upper_gen
      assign lower_one = extended[4*i-4 +: 4];
      assign lower_two = times_two[4*i-4 +: 4];
      assign lower_four = times_four[4*i-4 +: 4];
    end

    assign times_two[4*i +: 4] = doubled_digit(extended[4*i +: 4], lower_one);
    assign times_four[4*i +: 4] = doubled_digit(times_two[4*i +: 4], lower_two);
    assign times_eight[4*i +: 4] = doubled_digit(times_four[4*i +: 4], lower_four);
    assign times_five[4*i +: 4] = quintupled_digit(extended[4*i +: 4], lower_one);
  end

endmodule
