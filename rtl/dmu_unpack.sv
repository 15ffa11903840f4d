// Operand unpack: field alignment, digit and sign check
module dmu_unpack
  import dmu_pkg::*;
(
  input  logic [127:0]                       multiplicand_field,
  input  logic [3:0]                         multiplicand_length,
  input  logic [63:0]                        multiplier_field,
  input  logic [2:0]                         multiplier_length,
  output logic [4*MULTIPLICAND_DIGITS-5:0]   multiplicand,
  output logic [4*MULTIPLIER_DIGITS-1:0]     multiplier,
  output logic                               negative,
  output logic                               exception
);

  logic [6:0]   multiplicand_shift;
  logic [5:0]   multiplier_shift;
  logic [127:0] multiplicand_aligned;
  logic [63:0]  multiplier_aligned;
  logic         multiplicand_bad_digit;
  logic         multiplier_bad_digit;
  logic         multiplicand_negative;
  logic         multiplier_negative;
  logic         bad_sign;

  // A nibble above 9
  function automatic logic above_nine(logic [3:0] nibble);
    return nibble[3] & (nibble[2] | nibble[1]);
  endfunction

  // B and D are the minus signs
  function automatic logic minus_sign(logic [3:0] nibble);
    return nibble[0] & (nibble[2] ^ nibble[1]);
  endfunction

  // Right-align on the sign byte
  // Bytes past the length shift out at the bottom and zeros fill the top.
  assign multiplicand_shift = {~multiplicand_length, 3'b000};
  assign multiplier_shift = {~multiplier_length, 3'b000};
  assign multiplicand_aligned = multiplicand_field >> multiplicand_shift;
  assign multiplier_aligned = multiplier_field >> multiplier_shift;

  assign multiplicand = multiplicand_aligned[127:4];
  assign multiplier = multiplier_aligned[63:4];

  // Digit check
  always_comb begin
    multiplicand_bad_digit = 1'b0;
    for (int digit = 1; digit < 32; digit++) begin
      multiplicand_bad_digit = multiplicand_bad_digit | above_nine(multiplicand_aligned[4*digit+:4]);
    end
  end

  always_comb begin
    multiplier_bad_digit = 1'b0;
    for (int digit = 1; digit < 16; digit++) begin
      multiplier_bad_digit = multiplier_bad_digit | above_nine(multiplier_aligned[4*digit+:4]);
    end
  end

  // Sign check and product sign
  assign bad_sign = ~above_nine(multiplicand_aligned[3:0]) | ~above_nine(multiplier_aligned[3:0]);
  assign multiplicand_negative = minus_sign(multiplicand_aligned[3:0]);
  assign multiplier_negative = minus_sign(multiplier_aligned[3:0]);

  assign negative = multiplicand_negative ^ multiplier_negative;
  assign exception = multiplicand_bad_digit | multiplier_bad_digit | bad_sign;

endmodule
