// Producer write port
module rrc_write_port
  import rrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      hold,
  input  logic                      hold_next,
  input  logic                      alive,

  // Producer
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [SEG_BITS-1:0]       wr_data,
  input  logic [TAG_BITS-1:0]       wr_tag,
  input  logic [3:0]                wr_length,

  // Write bus to the banks
  output logic [BANKS-1:0]          bus_valid,
  output logic [BANK_ADDR_BITS-1:0] bus_addr,
  output logic [SEG_BITS-1:0]       bus_data,
  input  logic [BANKS-1:0]          bus_credit,

  // Directory
  output logic                      page_req,
  input  logic                      page_grant,
  input  logic [5:0]                page_id,
  output logic                      row_open,
  output logic [TAG_BITS-1:0]       row_tag,
  output logic                      page_link,
  output logic                      hdr_valid,
  output logic [4:0]                hdr_tile,
  output logic [ADDR_BITS-1:0]      hdr_start,
  output logic [3:0]                hdr_length,
  output logic                      row_stored,
  input  logic                      cancel,
  input  logic                      cancel_row,
  output logic                      cancel_drained,
  input  logic                      revoke,
  output logic                      revoke_ack,
  output logic                      revoke_kept
);

  localparam int CREDIT_BITS = $clog2(WQ_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] FULL_CREDIT = CREDIT_BITS'(WQ_DEPTH);

  // Beat position and row state
  logic                   ready;
  logic                   pending;
  logic [3:0]             pending_length;
  logic                   row_active;
  logic                   row_parity;
  logic                   dropping;
  logic [4:0]             tile_index;
  logic [3:0]             beats_left;
  logic [ADDR_BITS-1:0]   tile_start;
  logic [3:0]             tile_length;
  logic                   need_page;
  logic [5:0]             page;
  logic [4:0]             offset;
  logic                   spare_valid;
  logic [5:0]             spare_page;
  logic                   revoke_pending;
  logic                   spare_returned;
  logic [CREDIT_BITS-1:0] credit [BANKS];

  // Closing row and cancelled row trackers
  logic                   closing_valid;
  logic                   closing_parity;
  logic                   closing_cancelled;
  logic [CREDIT_BITS-1:0] closing_count [BANKS];
  logic                   drain_valid;
  logic [CREDIT_BITS-1:0] drain_count [BANKS];

  // Copy the reset hold beside the pins. The copy has no reset, being a
  // stage of the reset synchronizer, and keep on the block stops synthesis
  // from merging it with the copies of the other ports. The alive flag is
  // decoded here, so that both inputs cross the die from registers.
  logic hold_copy;

  (* keep *) always_ff @(posedge clk) begin
    hold_copy <= hold_next | ~alive;
  end

  assign wr_ready = ready & ~(hold | hold_copy);

  // Classify the beat
  logic       handshake;
  logic       beat_valid;
  logic [3:0] length_in;
  logic       tile_first;
  logic       row_first;
  logic [3:0] beats_after;
  logic       tile_end;
  logic       row_end;

  assign handshake = wr_valid & wr_ready;
  assign beat_valid = pending | handshake;
  assign length_in = pending ? pending_length : wr_length;
  assign tile_first = beats_left == 4'd0;
  assign row_first = ~row_active;
  assign beats_after = (tile_first ? length_in : beats_left) - 4'd1;
  assign tile_end = beats_after == 4'd0;
  assign row_end = tile_end & (tile_index == 5'd31);

  // Sort the cancel by row parity
  logic cancel_open;
  logic cancel_closing;
  logic cancel_repeat;
  logic cancel_stale;

  assign cancel_open = cancel & row_active & ~dropping & (cancel_row == row_parity);
  assign cancel_closing = cancel & closing_valid & ~closing_cancelled & (cancel_row == closing_parity);
  assign cancel_repeat = cancel & row_active & dropping & (cancel_row == row_parity);
  assign cancel_stale = cancel & ~cancel_open & ~cancel_closing & ~cancel_repeat;

  // Send, drop or hold the beat. A beat that needs a page while no spare is
  // held waits in the port register for the grant, so that ready does not
  // depend on the page and can rise soon after reset.
  logic                 drop_now;
  logic                 page_ready;
  logic                 advance;
  logic                 send;
  logic [5:0]           beat_page;
  logic [4:0]           beat_offset;
  logic [ADDR_BITS-1:0] beat_addr;
  logic [1:0]           beat_bank;

  assign drop_now = dropping | cancel_open;
  assign page_ready = spare_valid & ~revoke_pending;
  assign advance = beat_valid & (drop_now | ~need_page | page_ready);
  assign send = advance & ~drop_now;
  assign beat_page = need_page ? spare_page : page;
  assign beat_offset = need_page ? 5'd0 : offset;
  assign beat_addr = {beat_page, beat_offset};
  assign beat_bank = beat_offset[1:0];

  // Count credits of each bank queue
  logic [CREDIT_BITS-1:0] credit_next [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_next[bank] = credit[bank] + CREDIT_BITS'(bus_credit[bank]) - CREDIT_BITS'(send && beat_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= FULL_CREDIT;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= credit_next[bank];
      end
    end
  end

  // Track the row and tile position
  logic       pending_next;
  logic       row_active_next;
  logic       row_parity_next;
  logic       dropping_next;
  logic [4:0] tile_index_next;
  logic [3:0] beats_left_next;
  logic       need_page_next;
  logic [4:0] offset_next;

  always_comb begin
    pending_next = beat_valid & ~advance;
    row_active_next = row_active;
    row_parity_next = row_parity;
    dropping_next = dropping | cancel_open;
    tile_index_next = tile_index;
    beats_left_next = beats_left;
    need_page_next = need_page;
    offset_next = offset;

    if (advance) begin
      beats_left_next = beats_after;
      if (tile_end) begin
        tile_index_next = tile_index + 5'd1;
      end
      if (row_end) begin
        row_active_next = 1'b0;
        row_parity_next = ~row_parity;
        dropping_next = 1'b0;
      end else begin
        row_active_next = 1'b1;
      end
    end

    if (send) begin
      offset_next = beat_offset + 5'd1;
      need_page_next = beat_offset == 5'd31;
    end
    if (advance && row_end) begin
      need_page_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      row_active <= 1'b0;
      row_parity <= 1'b0;
      dropping <= 1'b0;
      tile_index <= '0;
      beats_left <= '0;
      need_page <= 1'b1;
      offset <= '0;
    end else begin
      pending <= pending_next;
      row_active <= row_active_next;
      row_parity <= row_parity_next;
      dropping <= dropping_next;
      tile_index <= tile_index_next;
      beats_left <= beats_left_next;
      need_page <= need_page_next;
      offset <= offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      pending_length <= wr_length;
    end
    if (send) begin
      page <= beat_page;
    end
    if (send && tile_first) begin
      tile_start <= beat_addr;
      tile_length <= length_in;
    end
  end

  // Hold one spare page. A revoke is answered one cycle after it arrives and
  // the spare cannot be used in that cycle, so any row_open or page_link
  // that used it has left before a kept answer. After giving a spare back,
  // ask for the next page only when a beat needs one, because a page taken
  // early by an idle producer would only be revoked again.
  logic spare_valid_next;
  logic spare_returned_next;

  always_comb begin
    spare_valid_next = spare_valid;
    if (page_grant) begin
      spare_valid_next = 1'b1;
    end else if ((send && need_page) || revoke_pending) begin
      spare_valid_next = 1'b0;
    end
  end

  assign spare_returned_next = ((revoke_pending & spare_valid) | spare_returned) & ~(beat_valid & need_page);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      spare_returned <= 1'b0;
      page_req <= 1'b0;
      revoke_pending <= 1'b0;
      revoke_ack <= 1'b0;
      revoke_kept <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      spare_returned <= spare_returned_next;
      page_req <= ~spare_valid_next & ~spare_returned_next;
      revoke_pending <= revoke;
      revoke_ack <= revoke_pending;
      revoke_kept <= revoke_pending & ~spare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (page_grant) begin
      spare_page <= page_id;
    end
  end

  // Copy the outstanding credits at the row's last beat
  logic [CREDIT_BITS-1:0] closing_after [BANKS];
  logic [CREDIT_BITS-1:0] drain_after [BANKS];
  logic                   closing_done;
  logic                   drain_done;

  always_comb begin
    closing_done = closing_valid;
    drain_done = drain_valid;
    for (int bank = 0; bank < BANKS; bank++) begin
      closing_after[bank] = closing_count[bank] - CREDIT_BITS'(bus_credit[bank] && closing_count[bank] != '0);
      drain_after[bank] = drain_count[bank] - CREDIT_BITS'(bus_credit[bank] && drain_count[bank] != '0);
      closing_done = closing_done & (closing_after[bank] == '0);
      drain_done = drain_done & (drain_after[bank] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closing_valid <= 1'b0;
      closing_parity <= 1'b0;
      closing_cancelled <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        closing_count[bank] <= '0;
      end
    end else if (send && row_end) begin
      closing_valid <= 1'b1;
      closing_parity <= row_parity;
      closing_cancelled <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        closing_count[bank] <= FULL_CREDIT - credit_next[bank];
      end
    end else begin
      closing_valid <= closing_valid & ~closing_done;
      closing_cancelled <= closing_cancelled | cancel_closing;
      for (int bank = 0; bank < BANKS; bank++) begin
        closing_count[bank] <= closing_after[bank];
      end
    end
  end

  // Count down the beats of a cancelled open row
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        drain_count[bank] <= '0;
      end
    end else if (cancel_open) begin
      drain_valid <= 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        drain_count[bank] <= FULL_CREDIT - credit_next[bank];
      end
    end else begin
      drain_valid <= drain_valid & ~drain_done;
      for (int bank = 0; bank < BANKS; bank++) begin
        drain_count[bank] <= drain_after[bank];
      end
    end
  end

  // Hold back a beat that may end the row while a row is closing. The length
  // of tile 31 is not known before its first beat, so that beat waits too.
  // A dropped row can end while a row is closing, and the next row then
  // waits as well, so that two tracked rows never share a parity.
  logic [1:0] next_bank;
  logic       may_end_row;
  logic       closing_blocks;
  logic       closing_valid_next;

  assign closing_valid_next = (send & row_end) | (closing_valid & ~closing_done);
  assign next_bank = need_page_next ? 2'd0 : offset_next[1:0];
  assign may_end_row = (tile_index_next == 5'd31) & (beats_left_next <= 4'd1);
  assign closing_blocks = closing_valid_next & (row_active_next ? may_end_row : closing_parity == row_parity_next);

  // Register the ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~pending_next & (dropping_next | (credit_next[next_bank] != '0 & ~closing_blocks));
    end
  end

  // Drive the write bus
  logic data_clk;

  rrc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (handshake | rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bus_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bus_valid[bank] <= send & (beat_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bus_addr <= {beat_page, beat_offset[4:2]};
    end
  end

  // Report to the directory
  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
      page_link <= 1'b0;
      hdr_valid <= 1'b0;
      row_stored <= 1'b0;
      cancel_drained <= 1'b0;
    end else begin
      row_open <= send & row_first;
      page_link <= send & need_page & ~row_first;
      hdr_valid <= send & tile_end;
      row_stored <= closing_done & ~closing_cancelled & ~cancel_closing;
      cancel_drained <= (closing_done & (closing_cancelled | cancel_closing)) | drain_done | cancel_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake && row_first) begin
      row_tag <= wr_tag;
    end
    if (send && tile_end) begin
      hdr_tile <= tile_index;
      hdr_start <= tile_first ? beat_addr : tile_start;
      hdr_length <= tile_first ? length_in : tile_length;
    end
  end

endmodule
