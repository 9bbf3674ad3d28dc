// Directory read pipeline of one port
module rrc_directory_port
  import rrc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [1:0]        head_op,
  input  logic [5:0]        head_slot,
  input  logic [4:0]        head_tile,
  input  logic              head_fresh,
  input  logic              behind_valid,
  input  logic [1:0]        behind_op,
  input  logic [5:0]        behind_slot,
  input  logic              behind_half,
  output logic              stage_open,
  output logic              stage_granted,
  input  logic              advance,
  input  logic              match_found,
  input  logic [5:0]        match_slot,
  output logic              read_request,
  input  logic              read_grant,
  input  logic [1:0][239:0] half_data,
  input  logic [1:0][14:0]  half_entry,
  output logic [5:0]        lookup_slot,
  input  logic [3:0]        lookup_count,
  input  logic              head_counted,
  input  logic [63:0]       slot_acquirable,
  output logic              increment_request,
  input  logic              increment,
  output logic              decrement,
  output logic [3:0]        bank_want,
  output logic [10:0]       bank_address,
  input  logic              bank_grant,
  output logic [5:0]        link_page,
  input  logic [5:0]        link_next,
  input  logic              response_credit,
  output logic              request_credit,
  output logic              rsp_valid,
  output logic [1:0]        rsp_kind,
  output logic [5:0]        rsp_slot,
  output logic              rsp_last,
  output logic              rsp_error
);

  localparam int CREDIT_BITS = $clog2(RSP_DEPTH + 1);
  localparam int DELAY = 4;

  // Stage 3 request register
  logic        request_valid;
  logic [1:0]  request_op;
  logic [5:0]  request_slot;
  logic [4:0]  request_tile;
  logic        request_found;
  logic        request_from_macro;
  logic        request_counted;
  logic [1:0]  request_bank;
  logic        entry_valid;
  logic [14:0] entry;

  // Segment engine
  logic        burst_busy;
  logic [10:0] burst_address;
  logic [3:0]  burst_left;
  logic [5:0]  burst_slot;

  // Last half header of this port
  logic [239:0] buffer;
  logic         buffer_valid;
  logic [5:0]   buffer_slot;
  logic         buffer_half;
  logic         fetch_valid;
  logic [5:0]   fetch_slot;
  logic         fetch_half;
  logic [239:0] next_buffer;

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_granted;
  logic [CREDIT_BITS-1:0] credits_kept;

  // Answer descriptors on their way to the output
  logic [10:0] descriptor [DELAY];

  logic        fetch_next;
  logic        buffer_valid_next;
  logic [5:0]  buffer_slot_next;
  logic        buffer_half_next;
  logic        held_valid;
  logic [5:0]  held_slot;
  logic        held_half;
  logic        head_hit;
  logic        behind_hit;
  logic        head_read;
  logic        behind_read;
  logic        want_miss;
  logic        want_behind;
  logic        next_valid;
  logic [5:0]  next_slot;
  logic        next_half;
  logic        fresh_hit;
  logic        acquire_ahead;
  logic        head_ready;
  logic        request_leave;
  logic        entry_counted;
  logic        acquirable_now;
  logic        acquire_ready;
  logic        segment_ready;
  logic [14:0] entry_now;
  logic [14:0] entry_load;
  logic        credit_ok;
  logic        burst_more;
  logic [10:0] burst_next;
  logic        bank_request;
  logic        macro_turn;
  logic [1:0]  want_bank;
  logic        answer_ready;
  logic        issue;
  logic [1:0]  answer_kind;
  logic [5:0]  answer_slot;
  logic        answer_error;
  logic [10:0] issued;

  // Stage 2: take the bank of a buffered entry from the buffer as it will be after this edge, so
  // that the bank request in stage 3 starts from a register
  assign next_buffer = fetch_valid ? half_data[fetch_half] : buffer;

  // Look the next head up in the buffer one cycle ahead, with the buffer as it will be after this
  // edge, so that the header macro's address and grant start from registers. The pop picks the
  // look-up of the head or of the request behind it last.
  assign fetch_next = read_request && read_grant;
  assign buffer_valid_next = fetch_valid || (buffer_valid && !(increment && buffer_slot == request_slot));
  assign buffer_slot_next = fetch_valid ? fetch_slot : buffer_slot;
  assign buffer_half_next = fetch_valid ? fetch_half : buffer_half;
  assign held_valid = fetch_next || buffer_valid_next;
  assign held_slot = fetch_next ? head_slot : buffer_slot_next;
  assign held_half = fetch_next ? head_tile[4] : buffer_half_next;

  assign head_hit = held_valid && held_slot == head_slot && held_half == head_tile[4];
  assign behind_hit = held_valid && held_slot == behind_slot && held_half == behind_half;
  assign head_read = head_valid && head_op == OP_READ;
  assign behind_read = behind_valid && behind_op == OP_READ;

  // Keep a read that hits apart, because an acquire of its slot ahead of it may still clear the
  // buffer, and that is known only once the acquire's match is registered
  always_ff @(posedge clk) begin
    if (rst) begin
      want_miss <= 1'b0;
      want_behind <= 1'b0;
    end else if (advance) begin
      want_miss <= behind_read && !behind_hit;
      want_behind <= behind_read && behind_hit;
    end else begin
      want_miss <= head_read && !head_hit;
      want_behind <= head_read && head_hit;
    end
  end

  // A request that went from the port straight to the head arrived too late to be looked up ahead,
  // so it is looked up now, from the buffer registers
  assign next_valid = fetch_valid || buffer_valid;
  assign next_slot = fetch_valid ? fetch_slot : buffer_slot;
  assign next_half = fetch_valid ? fetch_half : buffer_half;
  assign fresh_hit = next_valid && next_slot == head_slot && next_half == head_tile[4];

  // A read behind an acquire of its slot misses, because the acquire may clear the buffer
  assign acquire_ahead = request_valid && request_op == OP_ACQUIRE && request_slot == head_slot;

  always_comb begin
    if (head_fresh) begin
      read_request = head_read && (!fresh_hit || acquire_ahead);
    end else begin
      read_request = want_miss || (want_behind && acquire_ahead);
    end
  end

  // The macro is read even if stage 3 stays busy; the half then waits in the buffer
  assign head_ready = head_valid && (!read_request || read_grant);

  // Split the advance so that the bank grant, which arrives last, passes one gate in the arbiter
  assign stage_open = head_ready && (!request_valid || (!burst_busy && answer_ready));
  assign stage_granted = head_ready && request_valid && !burst_busy;

  // Only this port's answers change its core's counts, and only as the stage 3 request leaves, so a
  // request takes its reference test on entry, through the count that the leaving request writes
  always_comb begin
    entry_counted = head_counted;
    if (request_slot == head_slot) begin
      if (increment) begin
        entry_counted = 1'b1;
      end else if (decrement) begin
        entry_counted = lookup_count != 4'd1;
      end
    end
  end

  // Stage 3: reference, header entry and candidate
  assign lookup_slot = request_slot;
  assign acquirable_now = slot_acquirable[request_slot];
  assign acquire_ready = request_found && acquirable_now;
  assign segment_ready = request_valid && request_op == OP_READ && request_counted;
  assign credit_ok = credits != '0;

  always_comb begin
    if (entry_valid) begin
      entry_now = entry;
    end else begin
      entry_now = buffer[15*request_tile[3:0] +: 15];
    end
  end

  // Register an entry from the header macro before it is used. The macro's read data then ends
  // in a register, at the cost of one cycle on a read that needs the macro.
  assign entry_load = !entry_valid && request_from_macro ? half_entry[request_tile[4]] : entry_now;

  // Step to the next segment, through the page link at a page end
  assign link_page = burst_address[10:5];
  assign burst_next = burst_address[4:0] == 5'd31 ? {link_next, 5'd0}
                                                  : {burst_address[10:5], burst_address[4:0] + 5'd1};

  assign macro_turn = !entry_valid && request_from_macro;
  assign bank_request = credit_ok && (burst_busy || (segment_ready && !macro_turn));
  assign bank_address = burst_busy ? burst_next : entry_now[10:0];

  assign want_bank = burst_busy ? burst_next[1:0] : entry_valid ? entry[1:0] : request_bank;
  assign bank_want = bank_request ? 4'b0001 << want_bank : 4'b0000;
  assign answer_ready = credit_ok && !burst_busy && request_valid && !segment_ready;
  assign issue = bank_grant || answer_ready;
  assign request_leave = !burst_busy && request_valid && issue;

  // Answers of acquire, read miss, release and op 3. The counts apply the reference limit and
  // return the increment, so an acquire hits exactly when it increments.
  always_comb begin
    answer_kind = KIND_MISS;
    answer_slot = '0;
    answer_error = 1'b0;
    case (request_op)
      OP_ACQUIRE: begin
        answer_kind = increment ? KIND_HIT : KIND_MISS;
        answer_slot = increment ? request_slot : 6'd0;
        answer_error = acquire_ready && !increment;
      end
      OP_READ: begin
        answer_slot = request_slot;
      end
      OP_RELEASE: begin
        answer_kind = KIND_RELEASE;
        answer_slot = request_slot;
        answer_error = !request_counted;
      end
      default: begin
        answer_error = 1'b1;
      end
    endcase
  end

  assign increment_request = answer_ready && request_op == OP_ACQUIRE && acquire_ready;
  assign decrement = answer_ready && request_op == OP_RELEASE && request_counted;

  // Stage 3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      request_valid <= advance || (request_valid && !request_leave);
      entry_valid <= !advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      request_op <= head_op;
      request_slot <= head_op == OP_ACQUIRE ? match_slot : head_slot;
      request_counted <= entry_counted;
    end
  end

  // An acquire keeps its match only while its slot stays acquirable. While it waits here for an
  // answer place, its row can be marked for eviction, evicted, and its slot sealed again for
  // another row; once the slot is seen not acquirable, the acquire misses.
  always_ff @(posedge clk) begin
    if (advance) begin
      request_found <= match_found;
    end else if (!acquirable_now) begin
      request_found <= 1'b0;
    end
  end

  // Load the entry source every cycle, because it is read only while entry_valid is clear, which
  // is in the cycle after an advance. Keep the entry of a waiting request the same way; the copy
  // taken as a request leaves is never read. The advance then need not load these flops.
  always_ff @(posedge clk) begin
    request_tile <= head_tile;
    request_from_macro <= read_request;
    request_bank <= next_buffer[15*head_tile[3:0] +: 2];
    entry <= entry_load;
  end

  // Segment engine; the bank grant only selects, because it arrives last
  assign burst_more = burst_busy ? burst_left != 4'd1 : entry_now[14:11] != 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_busy <= 1'b0;
    end else if (bank_grant) begin
      burst_busy <= burst_more;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_grant) begin
      burst_address <= bank_address;
      burst_left <= (burst_busy ? burst_left : entry_now[14:11]) - 4'd1;
    end
    if (!burst_busy) begin
      burst_slot <= request_slot;
    end
  end

  // Buffer of the last half header read
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_next;
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= head_slot;
    fetch_half <= head_tile[4];
    buffer_slot <= buffer_slot_next;
    buffer_half <= buffer_half_next;
  end

  logic buffer_clk;

  rrc_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (fetch_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= half_data[fetch_half];
  end

  // Response credits, both counts ready before the bank grant selects one
  assign credits_granted = credits - CREDIT_BITS'(1) + CREDIT_BITS'(response_credit);
  assign credits_kept = credits - CREDIT_BITS'(answer_ready) + CREDIT_BITS'(response_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(RSP_DEPTH);
    end else if (bank_grant) begin
      credits <= credits_granted;
    end else begin
      credits <= credits_kept;
    end
  end

  // Descriptor delay, matched to the bank's four stages
  always_comb begin
    if (bank_grant) begin
      issued = {1'b1, KIND_SEGMENT, burst_busy ? burst_slot : request_slot,
                burst_busy ? burst_left == 4'd1 : entry_now[14:11] == 4'd1, 1'b0};
    end else if (answer_ready) begin
      issued = {1'b1, answer_kind, answer_slot, 1'b1, answer_error};
    end else begin
      issued = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DELAY; i++) begin
        descriptor[i] <= '0;
      end
      request_credit <= 1'b0;
      {rsp_valid, rsp_kind, rsp_slot, rsp_last, rsp_error} <= '0;
    end else begin
      descriptor[0] <= issued;
      for (int i = 1; i < DELAY; i++) begin
        descriptor[i] <= descriptor[i-1];
      end
      request_credit <= advance && !hold;
      {rsp_valid, rsp_kind, rsp_slot, rsp_last, rsp_error} <= hold ? 11'd0 : descriptor[DELAY-1];
    end
  end

endmodule
