// Fetch response port
module rrc_response_port
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hold,
  input  logic                hold_next,

  // Answer from the crossbar
  input  logic                answer_valid,
  input  logic [1:0]          answer_kind,
  input  logic [SEG_BITS-1:0] answer_data,
  input  logic [5:0]          answer_slot,
  input  logic                answer_last,
  input  logic                answer_error,

  // Fetch unit
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [1:0]          rsp_kind,
  output logic [SEG_BITS-1:0] rsp_data,
  output logic [5:0]          rsp_slot,
  output logic                rsp_last,
  output logic                rsp_error,

  // Directory
  output logic                rsp_credit
);

  // The head register is one of the RSP_DEPTH entries
  localparam int QUEUE_DEPTH = RSP_DEPTH - 1;
  localparam int PTR_BITS = QUEUE_DEPTH > 1 ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = SEG_BITS + 10;
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(QUEUE_DEPTH - 1);

  logic [ENTRY_BITS-1:0] answer;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;

  assign answer = {answer_kind, answer_slot, answer_last, answer_error, answer_data};

  // Hand the head to the port
  logic pop;
  logic load_head;
  logic queue_filled;
  logic queue_push;
  logic queue_pop;

  // Copy the reset hold beside the pins. The copy has no reset, being a
  // stage of the reset synchronizer, and keep on the block stops synthesis
  // from merging it with the copies of the other ports.
  logic hold_copy;

  (* keep *) always_ff @(posedge clk) begin
    hold_copy <= hold_next;
  end

  assign rsp_valid = head_valid & ~(hold | hold_copy);
  assign pop = rsp_valid & rsp_ready;
  assign load_head = ~head_valid | pop;
  assign queue_filled = count != '0;
  assign queue_pop = load_head & queue_filled;
  assign queue_push = answer_valid & ~(load_head & ~queue_filled);

  // Refill the head from the queue, or straight from the crossbar when the
  // queue is empty so that an answer reaches the port in its first cycle
  logic head_clk;

  rrc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     ((load_head & (queue_filled | answer_valid)) | rst),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= queue_filled ? entry[read_ptr] : answer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      head_valid <= ~load_head | queue_filled | answer_valid;
      rsp_credit <= pop;
    end
  end

  assign {rsp_kind, rsp_slot, rsp_last, rsp_error, rsp_data} = head;

  // Queue behind the head
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rrc_clock_gate u_gate (
      .clk        (clk),
      .enable     ((queue_push && write_ptr == PTR_BITS'(index)) || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= answer;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (queue_push) begin
        write_ptr <= write_ptr == LAST_ENTRY ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= read_ptr == LAST_ENTRY ? '0 : read_ptr + 1'b1;
      end
      if (queue_push != queue_pop) begin
        count <= queue_push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

endmodule
