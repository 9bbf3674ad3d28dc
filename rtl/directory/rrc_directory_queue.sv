// Directory request queue
module rrc_directory_queue
  import rrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_op,
  input  logic [15:0] push_tag,
  input  logic [5:0]  push_slot,
  input  logic [4:0]  push_tile,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [15:0] head_tag,
  output logic [5:0]  head_slot,
  output logic [4:0]  head_tile,
  output logic        head_fresh,
  output logic        behind_valid,
  output logic [1:0]  behind_op,
  output logic [5:0]  behind_slot,
  output logic        behind_half
);

  localparam int POINTER_BITS = $clog2(REQ_DEPTH);
  localparam int ENTRY_BITS = 29;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [REQ_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]                 pushed;
  logic [ENTRY_BITS-1:0]                 head;
  logic [ENTRY_BITS-1:0]                 behind;
  logic [ENTRY_BITS-1:0]                 stay_head;
  logic [ENTRY_BITS-1:0]                 popped_head;
  logic                                  behind_push;
  logic                                  stay_push;
  logic                                  take_push;
  logic                                  empty;
  logic                                  single;

  assign pushed = {push_op, push_tag, push_slot, push_tile};
  assign {head_op, head_tag, head_slot, head_tile} = head;

  // Show the request behind the head, which a pop brings to the head
  assign next_pointer = read_pointer + POINTER_BITS'(1);
  assign behind = entry[next_pointer];
  assign behind_valid = fill > (POINTER_BITS+1)'(1);
  assign behind_op = behind[28:27];
  assign behind_slot = behind[10:5];
  assign behind_half = behind[4];

  // Load the head for the outcome of the pop before the edge, so that the tag compare and the
  // header address start from this register. The pop arrives last, after the bank grant, so both
  // candidates are formed first and the pop only selects between them. The candidates are chosen
  // by the fill level alone, because the push arrives late from the port: an empty queue, or one
  // that a pop empties, takes the request bus whether or not it carries a push, and head_valid
  // says which. Reset writes every entry, as the entry gates show.
  assign empty = fill == (POINTER_BITS+1)'(0);
  assign single = fill == (POINTER_BITS+1)'(1);
  assign behind_push = write_pointer == next_pointer;
  assign stay_push = write_pointer == read_pointer;
  assign take_push = push && (pop ? behind_push : stay_push);
  assign stay_head = empty || rst ? pushed : entry[read_pointer];
  assign popped_head = single || rst ? pushed : behind;

  always_ff @(posedge clk) begin
    head <= pop ? popped_head : stay_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      head_valid <= (pop ? behind_valid : head_valid) || push;
      head_fresh <= take_push;
    end
  end

  // Pointers and fill level; the credit protocol keeps pushes within REQ_DEPTH
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= pop ? next_pointer : read_pointer;
      fill <= pop ? fill + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(1) : fill + (POINTER_BITS+1)'(push);
    end
  end

  // Entries, one clock gate each. The gate of the entry at the write
  // pointer stays open while the queue has room, so that the entry takes the
  // bus in every such cycle and the enable comes from registers alone. A push
  // straight from the port cannot reach a gate, whose clock arrives early in
  // the tree. The entry at the write pointer is never one that is held.
  logic room;

  assign room = fill != (POINTER_BITS+1)'(REQ_DEPTH);

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_entry
    logic gated_clk;

    rrc_clock_gate u_gate (
      .clk        (clk),
      .enable     ((room & (write_pointer == POINTER_BITS'(i))) | rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry[i] <= pushed;
    end
  end

endmodule
