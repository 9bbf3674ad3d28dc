// Fetch response port
module rrc_response_port
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hold,
  input  logic                hold_next,
  input  logic                alive,

  // Answer from the crossbar
  input  logic                answer_valid,
  input  logic [1:0]          answer_kind,
  input  logic [SEG_BITS-1:0] answer_data,
  input  logic [5:0]          answer_slot,
  input  logic                answer_last,
  input  logic                answer_error,
  input  logic [BANKS-1:0]    answer_select,
  input  logic [BANKS-1:0]    bank_uncorrectable,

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

  // Merge the uncorrectable flag of the bank that carries the segment here,
  // beside the head, since the flag arrives late from across the die. The
  // directory's own error is 0 on a segment.
  logic segment_error;

  assign segment_error = |(answer_select & bank_uncorrectable);
  assign answer = {answer_kind, answer_slot, answer_last, answer_error | segment_error, answer_data};

  // Copy the reset hold beside the pins. The copy has no reset, being a
  // stage of the reset synchronizer, and keep on the block stops synthesis
  // from merging it with the copies of the other ports. The alive flag is
  // decoded here, so that both inputs cross the die from registers.
  logic hold_copy;

  (* keep *) always_ff @(posedge clk) begin
    hold_copy <= hold_next | ~alive;
  end

  // Hand the head to the port
  logic queue_filled;
  logic refill;

  assign rsp_valid = head_valid & ~(hold | hold_copy);
  assign queue_filled = count != '0;
  assign refill = queue_filled | answer_valid;

  // Work out the next state for both values of rsp_ready, which comes late
  // from its pin
  logic                  load_head [2];
  logic                  queue_push [2];
  logic                  queue_pop [2];
  logic                  valid_after [2];
  logic [COUNT_BITS-1:0] count_after [2];
  logic [PTR_BITS-1:0]   write_after [2];
  logic [PTR_BITS-1:0]   read_after [2];

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      load_head[ready] = ~head_valid | (ready == 1 && rsp_valid);
      queue_pop[ready] = load_head[ready] & queue_filled;
      queue_push[ready] = answer_valid & ~(load_head[ready] & ~queue_filled);

      valid_after[ready] = ~load_head[ready] | refill;
      count_after[ready] = count + COUNT_BITS'(queue_push[ready]) - COUNT_BITS'(queue_pop[ready]);
      write_after[ready] = write_ptr;
      read_after[ready] = read_ptr;
      if (queue_push[ready]) begin
        write_after[ready] = write_ptr == LAST_ENTRY ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop[ready]) begin
        read_after[ready] = read_ptr == LAST_ENTRY ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Refill the head from the queue, or straight from the crossbar when the
  // queue is empty so that an answer reaches the port in its first cycle
  logic head_clk;

  rrc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     ((load_head[rsp_ready] & refill) | rst),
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
      head_valid <= valid_after[rsp_ready];
      rsp_credit <= rsp_valid & rsp_ready;
    end
  end

  assign {rsp_kind, rsp_slot, rsp_last, rsp_error, rsp_data} = head;

  // Keep the pointers and the count for both outcomes, and choose between
  // them after the edge with the registered handshake (rsp_credit), so that
  // rsp_ready reaches only the head's gate, head_valid and rsp_credit
  logic [COUNT_BITS-1:0] kept_count;
  logic [COUNT_BITS-1:0] popped_count;
  logic [PTR_BITS-1:0]   kept_write;
  logic [PTR_BITS-1:0]   popped_write;
  logic [PTR_BITS-1:0]   kept_read;
  logic [PTR_BITS-1:0]   popped_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_count <= '0;
      popped_count <= '0;
      kept_write <= '0;
      popped_write <= '0;
      kept_read <= '0;
      popped_read <= '0;
    end else begin
      kept_count <= count_after[0];
      popped_count <= count_after[1];
      kept_write <= write_after[0];
      popped_write <= write_after[1];
      kept_read <= read_after[0];
      popped_read <= read_after[1];
    end
  end

  assign count = rsp_credit ? popped_count : kept_count;
  assign write_ptr = rsp_credit ? popped_write : kept_write;
  assign read_ptr = rsp_credit ? popped_read : kept_read;

  // Queue behind the head. An answer is written into the entry at the write
  // pointer whether or not it is pushed, so that each gate enable comes from
  // registers and not from rsp_ready. That entry is always free when an
  // answer arrives, because the directory's credits never send one while the
  // head and every entry are full.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rrc_clock_gate u_gate (
      .clk        (clk),
      .enable     ((answer_valid && write_ptr == PTR_BITS'(index)) || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= answer;
    end

    assign entry[index] = stored;
  end

endmodule
