// Block-wide sizes and codes
package dmu_pkg;

  // Smallest width that holds the values 0 to count - 1
  function automatic int index_bits(int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // Lanes
  localparam int LANES = 5;
  localparam int LANE_BITS = index_bits(LANES);
  localparam int SLOTS = 4;
  localparam int SLOT_COUNT_BITS = index_bits(SLOTS + 1);

  // Dispatches to one lane are at least this many cycles apart
  localparam int DISPATCH_SPACING = 9;

  // Operands and product
  localparam int MULTIPLICAND_DIGITS = 32;
  localparam int MULTIPLIER_DIGITS = 15;
  localparam int PRODUCT_DIGITS = 47;
  localparam int TAG_BITS = 6;

  // Packed signs
  localparam logic [3:0] SIGN_PLUS = 4'hC;
  localparam logic [3:0] SIGN_MINUS = 4'hD;

  // Order queue
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS = index_bits(QUEUE_DEPTH);

  // Configuration ring
  localparam int ENABLE_FIELD_BITS = 8;
  localparam int COUNTER_BITS = 32;
  localparam int RING_BITS = ENABLE_FIELD_BITS + 2 * COUNTER_BITS;

  // Counter handshake restarts this many cycles after the core reset
  localparam int HANDSHAKE_RESTART_CYCLES = 64;

endpackage
