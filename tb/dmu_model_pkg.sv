// Reference model of the decimal multiply unit
package dmu_model_pkg;

  localparam int MULTIPLICAND_NIBBLES = 32;
  localparam int MULTIPLIER_NIBBLES = 16;
  localparam int PRODUCT_DIGITS = 47;

  typedef struct packed {
    logic [127:0] multiplicand;
    logic [3:0]   multiplicand_len;
    logic [63:0]  multiplier;
    logic [2:0]   multiplier_len;
    logic [5:0]   tag;
  } request_t;

  typedef struct packed {
    logic [191:0] product;
    logic         zero;
    logic         exception;
    logic [5:0]   tag;
  } result_t;

  typedef int digit_array_t [32];

  // Packed sign codes
  function automatic bit sign_is_valid(logic [3:0] nibble);
    /* verilator no_inline_task */
    return nibble >= 4'hA;
  endfunction

  function automatic bit sign_is_minus(logic [3:0] nibble);
    /* verilator no_inline_task */
    return nibble == 4'hB || nibble == 4'hD;
  endfunction

  // Nibble k of a left-aligned field, k = 0 being the first
  function automatic logic [3:0] field_nibble(logic [127:0] field, int k);
    /* verilator no_inline_task */
    return field[127 - 4 * k -: 4];
  endfunction

  // Digits of a field of the given byte count, least significant first.
  // Returns 0 on an invalid digit or sign.
  function automatic bit unpack_field(input logic [127:0] field,
                                      input int bytes,
                                      output digit_array_t digits,
                                      output bit minus);
    /* verilator no_inline_task */
    int count;
    bit valid;
    logic [3:0] sign;
    logic [3:0] nibble;

    count = 2 * bytes - 1;
    valid = 1;
    for (int i = 0; i < 32; i++) begin
      digits[i] = 0;
    end

    for (int k = 0; k < count; k++) begin
      nibble = field_nibble(field, k);
      if (nibble > 4'd9) begin
        valid = 0;
      end
      digits[count - 1 - k] = int'(nibble);
    end

    sign = field_nibble(field, count);
    if (!sign_is_valid(sign)) begin
      valid = 0;
    end
    minus = sign_is_minus(sign);
    return valid;
  endfunction

  // Schoolbook product of two digit arrays, least significant first
  function automatic void multiply_digits(input digit_array_t left,
                                          input digit_array_t right,
                                          output int product [PRODUCT_DIGITS]);
    /* verilator no_inline_task */
    int column [PRODUCT_DIGITS + 1];
    int carry;

    for (int k = 0; k <= PRODUCT_DIGITS; k++) begin
      column[k] = 0;
    end
    for (int i = 0; i < 31; i++) begin
      for (int j = 0; j < 15; j++) begin
        column[i + j] += left[i] * right[j];
      end
    end

    carry = 0;
    for (int k = 0; k < PRODUCT_DIGITS; k++) begin
      column[k] += carry;
      product[k] = column[k] % 10;
      carry = column[k] / 10;
    end
  endfunction

  // Full result of one request
  function automatic result_t compute(request_t request);
    /* verilator no_inline_task */
    result_t result;
    digit_array_t multiplicand_digits;
    digit_array_t multiplier_digits;
    int product_digits [PRODUCT_DIGITS];
    bit multiplicand_minus;
    bit multiplier_minus;
    bit multiplicand_valid;
    bit multiplier_valid;
    logic [127:0] multiplier_field;

    multiplier_field = {request.multiplier, 64'd0};
    multiplicand_valid = unpack_field(request.multiplicand, int'(request.multiplicand_len) + 1,
                                      multiplicand_digits, multiplicand_minus);
    multiplier_valid = unpack_field(multiplier_field, int'(request.multiplier_len) + 1,
                                    multiplier_digits, multiplier_minus);

    result.tag = request.tag;
    if (!multiplicand_valid || !multiplier_valid) begin
      result.product = '0;
      result.zero = 1'b0;
      result.exception = 1'b1;
      return result;
    end

    multiply_digits(multiplicand_digits, multiplier_digits, product_digits);
    result.zero = 1'b1;
    for (int k = 0; k < PRODUCT_DIGITS; k++) begin
      result.product[4 * k + 7 -: 4] = 4'(product_digits[k]);
      if (product_digits[k] != 0) begin
        result.zero = 1'b0;
      end
    end
    result.product[3:0] = (multiplicand_minus == multiplier_minus) ? 4'hC : 4'hD;
    result.exception = 1'b0;
    return result;
  endfunction

  // Binary value of a digit array, for the model's own cross-check
  function automatic logic [159:0] digits_to_binary(digit_array_t digits);
    /* verilator no_inline_task */
    logic [159:0] value;
    value = '0;
    for (int i = 31; i >= 0; i--) begin
      value = value * 160'd10 + 160'(digits[i]);
    end
    return value;
  endfunction

  // Cross-check of the schoolbook product by binary arithmetic
  function automatic bit binary_agrees(request_t request, result_t result);
    /* verilator no_inline_task */
    digit_array_t multiplicand_digits;
    digit_array_t multiplier_digits;
    bit multiplicand_minus;
    bit multiplier_minus;
    bit valid;
    logic [159:0] product;
    logic [191:0] packed_product;

    valid = unpack_field(request.multiplicand, int'(request.multiplicand_len) + 1,
                         multiplicand_digits, multiplicand_minus);
    valid &= unpack_field({request.multiplier, 64'd0}, int'(request.multiplier_len) + 1,
                          multiplier_digits, multiplier_minus);
    if (!valid) begin
      return result.exception && !result.zero && result.product == '0;
    end

    product = digits_to_binary(multiplicand_digits) * digits_to_binary(multiplier_digits);
    packed_product = '0;
    for (int k = 0; k < PRODUCT_DIGITS; k++) begin
      packed_product[4 * k + 7 -: 4] = 4'(product % 160'd10);
      product = product / 160'd10;
    end
    packed_product[3:0] = (multiplicand_minus == multiplier_minus) ? 4'hC : 4'hD;
    return !result.exception && result.product == packed_product
           && result.zero == (packed_product[191:4] == '0);
  endfunction

endpackage
