// Order queue: one entry per accepted request, read in acceptance order.
// The entries sit in a 32-deep array under a write and a read pointer. The head entry is also kept in
// a register of its own, loaded with the entry that will be at the head after each edge, so the collector
// starts its decision from flops and the array's read multiplexer stays off its path.
module dmu_order_queue
  import dmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic                 push_exception,
  input  logic [LANE_BITS-1:0] push_lane,
  input  logic [TAG_BITS-1:0]  push_tag,
  input  logic                 pop,
  output logic                 head_valid,
  output logic                 head_exception,
  output logic [LANE_BITS-1:0] head_lane,
  output logic [TAG_BITS-1:0]  head_tag
);

  localparam int ENTRY_BITS = 1 + LANE_BITS + TAG_BITS;

  logic [QUEUE_BITS:0]   write_pointer;
  logic [QUEUE_BITS:0]   read_pointer;
  logic [QUEUE_BITS:0]   write_pointer_next;
  logic [QUEUE_BITS:0]   read_pointer_next;
  logic                  head_valid_next;
  logic [ENTRY_BITS-1:0] entries [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] following;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] head_next;
  logic                  push_to_head;
  logic                  push_to_following;

  assign push_entry = {push_exception, push_lane, push_tag};

  // Pointers, with a wrap bit to tell full from empty
  // The read pointer names the entry behind the head, so the array is read straight from flops.
  assign write_pointer_next = push ? write_pointer + 1'b1 : write_pointer;
  assign read_pointer_next = pop ? read_pointer + 1'b1 : read_pointer;

  always_comb begin
    if (pop) begin
      head_valid_next = write_pointer_next != read_pointer;
    end else begin
      head_valid_next = head_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= (QUEUE_BITS + 1)'(1);
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      head_valid <= head_valid_next;
    end
  end

  // Entries
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    dmu_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer[QUEUE_BITS-1:0] == QUEUE_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[index] = entry;
  end

  // Head register
  // A push into an empty queue, or into the entry behind a popped head, bypasses the array.
  assign following = entries[read_pointer[QUEUE_BITS-1:0]];
  assign push_to_head = push & ~head_valid;
  assign push_to_following = push & (write_pointer == read_pointer);

  always_comb begin
    if (pop) begin
      head_next = push_to_following ? push_entry : following;
    end else begin
      head_next = push_to_head ? push_entry : head;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  assign {head_exception, head_lane, head_tag} = head;

  assert property (@(posedge clk) disable iff (!rst_sync_n) push |-> (write_pointer - read_pointer) != (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1))
    else $error("order queue written while full");

  assert property (@(posedge clk) disable iff (!rst_sync_n) pop |-> head_valid)
    else $error("order queue read while empty");

  assert property (@(posedge clk) disable iff (!rst_sync_n) head_valid |-> head == entries[QUEUE_BITS'(read_pointer - 1'b1)])
    else $error("order queue head register out of step");

endmodule
