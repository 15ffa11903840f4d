// Trial top: every port of the macro on a pin of its own
module top (input clk, input r, input [127:0] m, input [63:0] q, input [5:0] t, input [3:0] ml, input [2:0] qn,
  input v, input rr, input [3:0] ring, input [8:0] si, input se,
  output [191:0] p, output [5:0] pt, output pv, output pz, output pe, output rdy, output ro, output [8:0] so);
  dmu u_dmu (.clk(clk), .rst_n(r), .ring_clk(ring[3]), .ring_rst_n(r),
    .req_valid(v), .req_ready(rdy), .req_multiplicand(m), .req_multiplicand_len(ml),
    .req_multiplier(q), .req_multiplier_len(qn), .req_tag(t),
    .res_valid(pv), .res_ready(rr), .res_product(p), .res_zero(pz), .res_exception(pe), .res_tag(pt),
    .ring_in(ring[0]), .ring_out(ro), .ring_shift(ring[1]), .ring_capture(ring[2]), .ring_update(ring[0]),
    .scan_en(se), .scan_in(si), .scan_out(so));
endmodule
