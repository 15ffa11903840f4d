// Multiple table of one lane, two register-file macros with registered read data.
// The low macro holds digits 0 to 15 and the high macro digits 16 to 31 of every word, so one read
// returns a whole multiple. Each half of the read register sits at its macro's pins. A zero
// multiplier digit issues no read, and its word loads as zeros.
module dmu_table (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         load,
  input  logic         load_zero,
  output logic [127:0] read_data
);

  logic [63:0] low_word;
  logic [63:0] high_word;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_data;
  logic [63:0] high_data;

  // Macros
  fakeregfile_64x64 u_low (
    .rdata_out(low_word),
    .wdata_in(write_data[63:0]),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(clk),
    .rclk(clk)
  );

  fakeregfile_64x64 u_high (
    .rdata_out(high_word),
    .wdata_in(write_data[127:64]),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(clk),
    .rclk(clk)
  );

  // Read registers
  dmu_clock_gate u_low_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  dmu_clock_gate u_high_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= low_word & {64{~load_zero}};
  end

  always_ff @(posedge high_clk) begin
    high_data <= high_word & {64{~load_zero}};
  end

  assign read_data = {high_data, low_data};

endmodule
