// Top-level units testbench
`timescale 1ns / 1ps

module rrc_top_units_tb;
  import rrc_pkg::*;

  localparam int ROWS = 24;
  localparam int ANSWERS = 400;

  int errors = 0;

  // Clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic hold = 1'b0;

  // Write port unit against a bank and directory model. Every process
  // drives and samples at the falling edge, so that none of them races the
  // gated registers at the rising edge.
  logic                      wr_valid = 1'b0;
  logic                      wr_ready;
  logic [SEG_BITS-1:0]       wr_data = '0;
  logic [TAG_BITS-1:0]       wr_tag = '0;
  logic [3:0]                wr_length = '0;
  logic [BANKS-1:0]          bus_valid;
  logic [BANK_ADDR_BITS-1:0] bus_addr;
  logic [SEG_BITS-1:0]       bus_data;
  logic [BANKS-1:0]          bus_credit = '0;
  logic                      page_req;
  logic                      page_grant = 1'b0;
  logic [5:0]                page_id = '0;
  logic                      row_open;
  logic [TAG_BITS-1:0]       row_tag;
  logic                      page_link;
  logic                      hdr_valid;
  logic [4:0]                hdr_tile;
  logic [ADDR_BITS-1:0]      hdr_start;
  logic [3:0]                hdr_length;
  logic                      row_stored;
  logic                      cancel = 1'b0;
  logic                      cancel_row = 1'b0;
  logic                      cancel_drained;
  logic                      revoke = 1'b0;
  logic                      revoke_ack;
  logic                      revoke_kept;

  rrc_write_port u_write_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold          (hold),
    .hold_next     (hold),
    .alive         (1'b1),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_tag        (wr_tag),
    .wr_length     (wr_length),
    .bus_valid     (bus_valid),
    .bus_addr      (bus_addr),
    .bus_data      (bus_data),
    .bus_credit    (bus_credit),
    .page_req      (page_req),
    .page_grant    (page_grant),
    .page_id       (page_id),
    .row_open      (row_open),
    .row_tag       (row_tag),
    .page_link     (page_link),
    .hdr_valid     (hdr_valid),
    .hdr_tile      (hdr_tile),
    .hdr_start     (hdr_start),
    .hdr_length    (hdr_length),
    .row_stored    (row_stored),
    .cancel        (cancel),
    .cancel_row    (cancel_row),
    .cancel_drained(cancel_drained),
    .revoke        (revoke),
    .revoke_ack    (revoke_ack),
    .revoke_kept   (revoke_kept)
  );

  // Beat identity carried in the data
  function automatic logic [SEG_BITS-1:0] beat_data(input int row, input int tile, input int beat);
    return {row[15:0], tile[7:0], beat[7:0], 32'hC0DE_0000 | 32'(row * 977 + tile * 31 + beat), {(SEG_BITS - 64){1'b1}}};
  endfunction

  // Plan the tile lengths and the cancel case of each row (0 none, 1 cancel
  // while open, 2 cancel while closing, 3 cancel after stored)
  int tile_lengths [ROWS][32];
  int row_beats [ROWS];
  int row_case [ROWS];
  int cancel_after [ROWS];

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      row_beats[row] = 0;
      for (int tile = 0; tile < 32; tile++) begin
        tile_lengths[row][tile] = (row % 5 == 2) ? 1 + (tile % 2) : 1 + int'($urandom % 12);
        row_beats[row] += tile_lengths[row][tile];
      end
      row_case[row] = 0;
      cancel_after[row] = 1 + int'($urandom % (row_beats[row] - 1));
    end
    row_case[3] = 1;
    row_case[6] = 2;
    row_case[9] = 3;
    row_case[13] = 1;
    row_case[17] = 1;
    row_case[18] = 2;
    cancel_after[13] = row_beats[13] - 1;
  end

  // Producer
  int  producer_pause = 0;
  bit  producer_done = 1'b0;

  initial begin
    wait (!rst);
    repeat (3) @(negedge clk);
    for (int row = 0; row < ROWS; row++) begin
      for (int tile = 0; tile < 32; tile++) begin
        for (int beat = 0; beat < tile_lengths[row][tile]; beat++) begin
          while ($urandom % 8 < producer_pause) begin
            wr_valid = 1'b0;
            @(negedge clk);
          end
          wr_valid = 1'b1;
          wr_data = beat_data(row, tile, beat);
          wr_tag = 16'(16'h1000 + row);
          wr_length = beat == 0 ? 4'(tile_lengths[row][tile]) : 4'(($urandom % 15) + 1);
          while (!wr_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
      end
    end
    wr_valid = 1'b0;
    producer_done = 1'b1;
  end

  // Bank queues, drained at a rate that the bench changes
  int                  bank_fill [BANKS];
  logic [SEG_BITS-1:0] bank_entry [BANKS][WQ_DEPTH];
  int                  bank_stall = 0;
  int                  row_sent [ROWS];
  int                  row_written [ROWS];

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      row_sent[row] = 0;
      row_written[row] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_fill[bank] = 0;
    end
  end

  always @(negedge clk) begin
    bus_credit <= '0;
    if (!rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_fill[bank] > 0 && int'($urandom % 16) >= bank_stall) begin
          row_written[int'(bank_entry[bank][0][SEG_BITS-1-:16])]++;
          for (int index = 1; index < WQ_DEPTH; index++) begin
            bank_entry[bank][index - 1] = bank_entry[bank][index];
          end
          bank_fill[bank]--;
          bus_credit[bank] <= 1'b1;
        end
        if (bus_valid[bank]) begin
          if (bank_fill[bank] >= WQ_DEPTH) begin
            $display("ERROR: bank %0d queue overflow at %0t", bank, $time);
            errors++;
          end else begin
            bank_entry[bank][bank_fill[bank]] = bus_data;
            bank_fill[bank]++;
          end
        end
      end
    end
  end

  // Grant pages in ring order and revoke the spare now and then
  int       grant_delay = 0;
  bit       spare_held = 1'b0;
  int       page_of_spare = -1;
  int       next_page = 0;
  bit       revoke_waiting = 1'b0;
  bit       spare_used_since_revoke = 1'b0;
  int       revokes_returned = 0;
  int       revokes_kept = 0;

  always @(negedge clk) begin
    page_grant <= 1'b0;
    revoke <= 1'b0;
    if (rst) begin
      spare_held = 1'b0;
      grant_delay = 2;
    end else begin
      // Follow the use of the spare
      if (row_open || page_link) begin
        if (!spare_held) begin
          $display("ERROR: spare used while none is held at %0t", $time);
          errors++;
        end
        spare_held = 1'b0;
        spare_used_since_revoke = 1'b1;
      end
      if (revoke_ack) begin
        if (revoke_kept != spare_used_since_revoke) begin
          $display("ERROR: revoke_kept %0b but spare use seen %0b at %0t", revoke_kept, spare_used_since_revoke, $time);
          errors++;
        end
        if (!revoke_kept) begin
          spare_held = 1'b0;
          page_of_spare <= -1;
          revokes_returned++;
        end else begin
          revokes_kept++;
        end
        revoke_waiting = 1'b0;
      end

      // Grant a page after a delay
      if (page_req && !spare_held && !revoke_waiting) begin
        if (grant_delay > 0) begin
          grant_delay--;
        end else begin
          page_grant <= 1'b1;
          page_id <= 6'(next_page);
          page_of_spare <= next_page;
          next_page = (next_page + 1) % PAGES;
          spare_held = 1'b1;
          grant_delay = ($urandom % 4 == 0) ? int'($urandom % 12) : 0;
        end
      end

      // Revoke now and then
      if (spare_held && !revoke_waiting && $urandom % 97 == 0) begin
        revoke <= 1'b1;
        revoke_waiting = 1'b1;
        spare_used_since_revoke = 1'b0;
      end
    end
  end

  // Check every beat on the bus, in producer order
  int  expect_row = 0;
  int  expect_tile = 0;
  int  expect_beat = 0;
  int  beat_address = -1;
  int  tile_address = 0;
  int  rows_opened = 0;
  bit  row_is_open = 1'b0;
  bit  cancel_sent [ROWS];
  bit  stored_seen [ROWS];
  bit  drained_seen [ROWS];
  int  cancel_time [ROWS];
  int  cycle = 0;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      cancel_sent[row] = 1'b0;
      stored_seen[row] = 1'b0;
      drained_seen[row] = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst && |bus_valid) begin
      int bank;
      int address;
      int row;
      int tile;
      int beat;
      bank = 0;
      for (int index = 0; index < BANKS; index++) begin
        if (bus_valid[index]) begin
          bank = index;
        end
      end
      if ($countones(bus_valid) != 1) begin
        $display("ERROR: bus_valid %b is not one-hot at %0t", bus_valid, $time);
        errors++;
      end
      address = int'({bus_addr, 2'(bank)});
      row = int'(bus_data[SEG_BITS-1-:16]);
      tile = int'(bus_data[SEG_BITS-17-:8]);
      beat = int'(bus_data[SEG_BITS-25-:8]);

      // Skip the rest of a cancelled row
      if (row != expect_row && cancel_sent[expect_row] && row == expect_row + 1 && tile == 0 && beat == 0) begin
        expect_row = row;
        expect_tile = 0;
        expect_beat = 0;
        row_is_open = 1'b0;
      end
      if (row != expect_row || tile != expect_tile || beat != expect_beat) begin
        $display("ERROR: bus beat row %0d tile %0d beat %0d, expected %0d %0d %0d at %0t",
                 row, tile, beat, expect_row, expect_tile, expect_beat, $time);
        errors++;
      end
      if (cancel_sent[row] && cycle > cancel_time[row] + 1) begin
        $display("ERROR: beat of cancelled row %0d sent at %0t", row, $time);
        errors++;
      end
      if (bus_data != beat_data(row, tile, beat)) begin
        $display("ERROR: bus data corrupted at %0t", $time);
        errors++;
      end

      // Check the segment address and the page messages
      if (!row_is_open) begin
        if (!row_open || page_link || address != page_of_spare * 32) begin
          $display("ERROR: row %0d first beat at %0d, row_open %0b, spare page %0d at %0t",
                   row, address, row_open, page_of_spare, $time);
          errors++;
        end
        if (row_tag != 16'(16'h1000 + row)) begin
          $display("ERROR: row_tag %h for row %0d", row_tag, row);
          errors++;
        end
        row_is_open = 1'b1;
        rows_opened++;
      end else if (beat_address % 32 == 31) begin
        if (!page_link || row_open || address != page_of_spare * 32) begin
          $display("ERROR: page boundary beat at %0d, page_link %0b, spare page %0d at %0t",
                   address, page_link, page_of_spare, $time);
          errors++;
        end
      end else if (row_open || page_link || address != beat_address + 1) begin
        $display("ERROR: beat at %0d after %0d, row_open %0b page_link %0b at %0t",
                 address, beat_address, row_open, page_link, $time);
        errors++;
      end
      beat_address = address;
      row_sent[row]++;

      // Check the tile header on the tile's last beat
      if (beat == 0) begin
        tile_address = address;
      end
      if (beat == tile_lengths[row][tile] - 1) begin
        if (!hdr_valid || int'(hdr_tile) != tile || int'(hdr_length) != tile_lengths[row][tile] || int'(hdr_start) != tile_address) begin
          $display("ERROR: header row %0d tile %0d: valid %0b tile %0d length %0d start %0d, expected start %0d at %0t",
                   row, tile, hdr_valid, hdr_tile, hdr_length, hdr_start, tile_address, $time);
          errors++;
        end
      end else if (hdr_valid) begin
        $display("ERROR: header before the tile's last beat at %0t", $time);
        errors++;
      end

      // Step to the next beat
      expect_beat++;
      if (expect_beat == tile_lengths[row][tile]) begin
        expect_beat = 0;
        expect_tile++;
        if (expect_tile == 32) begin
          expect_tile = 0;
          expect_row++;
          row_is_open = 1'b0;
        end
      end
    end else if (!rst && (row_open || page_link || hdr_valid)) begin
      $display("ERROR: message without a beat at %0t", $time);
      errors++;
    end
  end

  // Send the planned cancels

  always @(negedge clk) begin
    cancel <= 1'b0;
    if (!rst) begin
      for (int row = 0; row < ROWS; row++) begin
        bit fire;
        fire = 1'b0;
        case (row_case[row])
          1: fire = row_sent[row] >= cancel_after[row] && row_sent[row] < row_beats[row];
          2: fire = row_sent[row] == row_beats[row] && !stored_seen[row];
          3: fire = stored_seen[row];
          default: fire = 1'b0;
        endcase
        if (fire && !cancel_sent[row]) begin
          cancel <= 1'b1;
          cancel_row <= row[0];
          cancel_sent[row] = 1'b1;
          cancel_time[row] = cycle;
          $display("cancel row %0d, case %0d, %0d of %0d beats sent in cycle %0d", row, row_case[row], row_sent[row], row_beats[row], cycle);
        end
      end
    end
  end

  // Hold the banks back around the rows cancelled while closing
  always @(negedge clk) begin
    bank_stall <= 0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_case[row] == 2 && row_sent[row] > row_beats[row] - 20 && !cancel_sent[row]) begin
        bank_stall <= 14;
      end
    end
    if (cycle % 500 > 420) begin
      bank_stall <= 12;
    end
  end

  // Check row_stored and cancel_drained

  always @(negedge clk) begin
    if (!rst && row_stored) begin
      int row;
      row = -1;
      for (int index = ROWS - 1; index >= 0; index--) begin
        if (row_sent[index] == row_beats[index] && !stored_seen[index] && !drained_seen[index]) begin
          row = index;
        end
      end
      if (row < 0) begin
        $display("ERROR: row_stored with no row left at %0t", $time);
        errors++;
      end else begin
        if (row_written[row] != row_beats[row]) begin
          $display("ERROR: row %0d reported stored with %0d of %0d beats written at %0t", row, row_written[row], row_beats[row], $time);
          errors++;
        end
        if (cancel_sent[row] && cycle > cancel_time[row] + 1) begin
          $display("ERROR: row %0d reported stored after its cancel at %0t", row, $time);
          errors++;
        end
        stored_seen[row] = 1'b1;
      end
    end
    if (!rst && cancel_drained) begin
      int row;
      row = -1;
      for (int index = 0; index < ROWS; index++) begin
        if (cancel_sent[index] && !drained_seen[index] && row < 0) begin
          row = index;
        end
      end
      if (row < 0) begin
        $display("ERROR: cancel_drained without a cancel at %0t", $time);
        errors++;
      end else begin
        if (row_written[row] != row_sent[row]) begin
          $display("ERROR: row %0d drained with %0d of %0d sent beats written at %0t", row, row_written[row], row_sent[row], $time);
          errors++;
        end
        drained_seen[row] = 1'b1;
        $display("cancel_drained row %0d, %0d beats were sent at %0t", row, row_sent[row], $time);
      end
    end
  end

  // Request and response ports against a directory credit model
  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [1:0]          req_op = '0;
  logic [TAG_BITS-1:0] req_tag = '0;
  logic [5:0]          req_slot = '0;
  logic [4:0]          req_tile = '0;
  logic                issue_valid;
  logic [1:0]          issue_op;
  logic [TAG_BITS-1:0] issue_tag;
  logic [5:0]          issue_slot;
  logic [4:0]          issue_tile;
  logic                issue_credit = 1'b0;

  rrc_request_port u_request_port (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold        (hold),
    .hold_next   (hold),
    .alive       (1'b1),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_tag     (req_tag),
    .req_slot    (req_slot),
    .req_tile    (req_tile),
    .issue_valid (issue_valid),
    .issue_op    (issue_op),
    .issue_tag   (issue_tag),
    .issue_slot  (issue_slot),
    .issue_tile  (issue_tile),
    .issue_credit(issue_credit)
  );

  logic                answer_valid = 1'b0;
  logic [1:0]          answer_kind = '0;
  logic [SEG_BITS-1:0] answer_data = '0;
  logic [5:0]          answer_slot = '0;
  logic                answer_last = 1'b0;
  logic                answer_error = 1'b0;
  logic                rsp_valid;
  logic                rsp_ready = 1'b0;
  logic [1:0]          rsp_kind;
  logic [SEG_BITS-1:0] rsp_data;
  logic [5:0]          rsp_slot;
  logic                rsp_last;
  logic                rsp_error;
  logic                rsp_credit;

  rrc_response_port u_response_port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hold              (hold),
    .hold_next         (hold),
    .alive             (1'b1),
    .answer_valid      (answer_valid),
    .answer_kind       (answer_kind),
    .answer_data       (answer_data),
    .answer_slot       (answer_slot),
    .answer_last       (answer_last),
    .answer_error      (answer_error),
    .answer_select     ('0),
    .bank_uncorrectable('0),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_kind          (rsp_kind),
    .rsp_data          (rsp_data),
    .rsp_slot          (rsp_slot),
    .rsp_last          (rsp_last),
    .rsp_error         (rsp_error),
    .rsp_credit        (rsp_credit)
  );

  // Directory request queue: REQ_DEPTH entries, drained at random
  int request_queue = 0;
  int requests_sent = 0;
  int requests_taken = 0;

  always @(negedge clk) begin
    issue_credit <= 1'b0;
    if (!rst) begin
      if (request_queue > 0 && $urandom % 3 == 0) begin
        request_queue--;
        issue_credit <= 1'b1;
      end
      if (issue_valid) begin
        if (request_queue >= REQ_DEPTH) begin
          $display("ERROR: request queue overflow at %0t", $time);
          errors++;
        end
        if (issue_slot != 6'(requests_taken) || issue_tag != 16'(requests_taken * 3)) begin
          $display("ERROR: request %0d carries slot %0d at %0t", requests_taken, issue_slot, $time);
          errors++;
        end
        request_queue++;
        requests_taken++;
      end
    end
  end

  initial begin
    wait (!rst);
    repeat (2) @(negedge clk);
    for (int index = 0; index < 200; index++) begin
      req_valid = 1'b1;
      req_slot = 6'(index);
      req_tag = 16'(index * 3);
      req_op = 2'(index);
      while (!req_ready) begin
        @(negedge clk);
      end
      requests_sent++;
      @(negedge clk);
      if ($urandom % 4 == 0) begin
        req_valid = 1'b0;
        @(negedge clk);
      end
    end
    req_valid = 1'b0;
  end

  // Directory answer issue with RSP_DEPTH credits
  int answer_credit = RSP_DEPTH;
  int answers_issued = 0;
  int answers_taken = 0;
  int latency_cycle [ANSWERS];
  int rsp_stall = 0;

  always @(negedge clk) begin
    answer_valid <= 1'b0;
    if (rst) begin
      answer_credit = RSP_DEPTH;
    end else begin
      if (rsp_credit) begin
        answer_credit++;
      end
      if (answer_credit > 0 && answers_issued < ANSWERS && $urandom % 4 != 0) begin
        answer_valid <= 1'b1;
        answer_kind <= 2'(answers_issued);
        answer_slot <= 6'(answers_issued);
        answer_last <= answers_issued[2];
        answer_error <= answers_issued[3];
        answer_data <= {8{32'(answers_issued * 7919)}};
        latency_cycle[answers_issued] = cycle;
        answers_issued++;
        answer_credit--;
      end
    end
  end

  // Drive rsp_ready and check the hand-off it allows at the next edge
  int fastest_answer = 1000;

  always @(negedge clk) begin
    rsp_ready = int'($urandom % 16) >= rsp_stall;
    if (cycle % 300 > 250) begin
      rsp_stall = 16;
    end else begin
      rsp_stall = cycle % 300 > 150 ? 0 : 6;
    end
    if (!rst && rsp_valid && rsp_ready) begin
      int wait_cycles;
      if (rsp_slot != 6'(answers_taken) || rsp_kind != 2'(answers_taken)
          || rsp_last != answers_taken[2] || rsp_error != answers_taken[3]
          || rsp_data != {8{32'(answers_taken * 7919)}}) begin
        $display("ERROR: answer %0d arrived as slot %0d at %0t", answers_taken, rsp_slot, $time);
        errors++;
      end
      wait_cycles = cycle - latency_cycle[answers_taken];
      if (wait_cycles < fastest_answer) begin
        fastest_answer = wait_cycles;
      end
      answers_taken++;
    end
  end

  // APB bridge and core clock registers
  logic        apb_rst = 1'b1;
  logic        apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        register_rst = 1'b1;
  logic        core_reset;
  logic        core_request;
  logic        core_write;
  logic        core_control;
  logic [3:0]  core_wdata;
  logic        core_acknowledge;
  logic [3:0]  core_rdata;
  logic [BANKS-1:0] event_valid = '0;
  logic [BANKS-1:0] event_corrected = '0;
  logic [BANKS-1:0] event_uncorrectable = '0;
  logic [PORTS-1:0] event_cancel = '0;
  logic             event_page_wait = 1'b0;
  logic [BANKS-1:0] inject_valid;
  logic [BANKS-1:0] inject_double;
  logic [BANKS-1:0] inject_taken = '0;

  rrc_apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset      (core_reset),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_control    (core_control),
    .core_wdata      (core_wdata),
    .core_acknowledge(core_acknowledge),
    .core_rdata      (core_rdata)
  );

  rrc_register_block u_register_block (
    .clk                (clk),
    .rst                (register_rst),
    .apb_rst_n          (apb_rst_n),
    .request            (core_request),
    .write              (core_write),
    .control            (core_control),
    .wdata              (core_wdata),
    .acknowledge        (core_acknowledge),
    .rdata              (core_rdata),
    .in_reset           (core_reset),
    .rdata_valid        (event_valid),
    .rdata_corrected    (event_corrected),
    .rdata_uncorrectable(event_uncorrectable),
    .cancel             (event_cancel),
    .page_wait          (event_page_wait),
    .inject_valid       (inject_valid),
    .inject_double      (inject_double),
    .inject_taken       (inject_taken)
  );

  // Make one APB access and return the data, the error and the access cycle of PREADY
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int wait_cycles);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    wait_cycles = 1;
    while (!apb_pready && wait_cycles < 50) begin
      @(negedge apb_clk);
      wait_cycles++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expect_data, input logic expect_error, input int most_cycles,
                            input string name);
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    apb_access(write, address, data, read_data, error, wait_cycles);
    // Core registers take 4 to 10 wait cycles, so PREADY comes in access cycle 5 to 11
    if ((!write && read_data !== expect_data) || error !== expect_error
        || wait_cycles > most_cycles || (most_cycles > 1 && wait_cycles < 5)) begin
      $display("ERROR: %s: PRDATA %h PSLVERR %0b after %0d access cycles, expected %h %0b within %0d",
               name, read_data, error, wait_cycles, expect_data, expect_error, most_cycles);
      errors++;
    end else begin
      $display("apb %s: PRDATA %h PSLVERR %0b, PREADY in access cycle %0d", name, read_data, error, wait_cycles);
    end
  endtask

  bit apb_done = 1'b0;

  initial begin
    repeat (4) @(negedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (3) @(negedge apb_clk);
    apb_rst <= 1'b0;
    wait (!register_rst);
    repeat (2) @(negedge apb_clk);

    $display("checking the APB registers");
    apb_expect(1'b0, 12'h000, '0, 32'h5252_4301, 1'b0, 1, "ID");
    apb_expect(1'b1, 12'h004, 32'hA5A5_0F0F, '0, 1'b0, 1, "SCRATCH write");
    apb_expect(1'b0, 12'h004, '0, 32'hA5A5_0F0F, 1'b0, 1, "SCRATCH read");
    apb_expect(1'b0, 12'h007, '0, 32'hA5A5_0F0F, 1'b0, 1, "SCRATCH with low address bits");
    apb_expect(1'b0, 12'h008, '0, 32'h0, 1'b1, 1, "hole at 0x008");
    apb_expect(1'b1, 12'h020, 32'h1, '0, 1'b1, 1, "write to 0x020");
    apb_expect(1'b0, 12'h010, '0, 32'h0, 1'b0, 11, "STATUS after reset");

    // Set the sticky bits and the live page wait
    @(negedge clk);
    event_valid <= 4'b0100;
    event_corrected <= 4'b0100;
    event_uncorrectable <= 4'b0100;
    event_cancel <= 4'b0010;
    event_page_wait <= 1'b1;
    @(negedge clk);
    event_valid <= '0;
    event_cancel <= '0;
    apb_expect(1'b0, 12'h010, '0, 32'hF, 1'b0, 11, "STATUS with events");
    apb_expect(1'b1, 12'h010, 32'h5, '0, 1'b0, 11, "STATUS clear bits 0 and 2");
    apb_expect(1'b0, 12'h010, '0, 32'hA, 1'b0, 11, "STATUS after clear");
    event_page_wait <= 1'b0;
    apb_expect(1'b1, 12'h010, 32'hFFFF_FFFF, '0, 1'b0, 11, "STATUS clear all");
    apb_expect(1'b0, 12'h010, '0, 32'h0, 1'b0, 11, "STATUS cleared");

    // Arm an injection and let the bank take it
    apb_expect(1'b1, 12'h014, 32'hFFFF_FFF9, '0, 1'b0, 11, "CONTROL arm bank 2 single");
    if (inject_valid !== 4'b0100 || inject_double !== 4'b0000) begin
      $display("ERROR: inject_valid %b inject_double %b after arming bank 2", inject_valid, inject_double);
      errors++;
    end
    apb_expect(1'b0, 12'h014, '0, 32'h9, 1'b0, 11, "CONTROL read");
    @(negedge clk);
    inject_taken <= 4'b0100;
    @(negedge clk);
    inject_taken <= '0;
    repeat (3) @(negedge clk);
    if (inject_valid !== 4'b0000) begin
      $display("ERROR: inject_valid %b after inject_taken", inject_valid);
      errors++;
    end
    apb_expect(1'b0, 12'h014, '0, 32'h8, 1'b0, 11, "CONTROL after inject_taken");
    apb_expect(1'b1, 12'h014, 32'h6, '0, 1'b0, 11, "CONTROL arm bank 1 double");
    if (inject_valid !== 4'b0010 || inject_double !== 4'b1111) begin
      $display("ERROR: inject_valid %b inject_double %b after arming bank 1", inject_valid, inject_double);
      errors++;
    end
    apb_expect(1'b1, 12'h014, 32'h0, '0, 1'b0, 11, "CONTROL disarm");

    // Hold the core domain in reset
    @(negedge clk);
    register_rst <= 1'b1;
    repeat (4) @(negedge apb_clk);
    apb_expect(1'b0, 12'h010, '0, 32'h0, 1'b1, 1, "STATUS during core reset");
    apb_expect(1'b1, 12'h014, 32'h1, '0, 1'b1, 1, "CONTROL write during core reset");
    apb_expect(1'b0, 12'h000, '0, 32'h5252_4301, 1'b0, 1, "ID during core reset");
    @(negedge clk);
    register_rst <= 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_expect(1'b0, 12'h014, '0, 32'h0, 1'b0, 11, "CONTROL after core reset");

    // Reset the APB domain alone
    apb_rst_n <= 1'b0;
    #1;
    if (apb_pready !== 1'b0 || apb_prdata !== '0) begin
      $display("ERROR: PREADY or PRDATA not 0 while apb_rst_n is low");
      errors++;
    end
    repeat (3) @(negedge apb_clk);
    apb_rst <= 1'b1;
    repeat (2) @(negedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (3) @(negedge apb_clk);
    apb_rst <= 1'b0;
    apb_expect(1'b0, 12'h004, '0, 32'h0, 1'b0, 1, "SCRATCH after APB reset");
    apb_expect(1'b0, 12'h010, '0, 32'h0, 1'b0, 11, "STATUS after APB reset");
    apb_done = 1'b1;
  end

  // Run
  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    register_rst <= 1'b0;
    $display("running the write port, request, response and register units");
    fork
      begin
        wait (producer_done);
        producer_pause = 0;
      end
      begin
        repeat (6000) @(negedge clk);
        producer_pause = 5;
        repeat (2000) @(negedge clk);
        producer_pause = 0;
      end
    join_any
    wait (producer_done && apb_done && answers_taken == ANSWERS && requests_taken == 200);
    repeat (200) @(negedge clk);

    // Summary checks
    for (int row = 0; row < ROWS; row++) begin
      if (row_case[row] != 0 && !drained_seen[row]) begin
        $display("ERROR: no cancel_drained for row %0d", row);
        errors++;
      end
      if (row_case[row] == 0 && !stored_seen[row]) begin
        $display("ERROR: no row_stored for row %0d", row);
        errors++;
      end
    end
    if (fastest_answer != 1) begin
      $display("ERROR: fastest answer reached the port handshake %0d cycles after the crossbar, expected 1", fastest_answer);
      errors++;
    end
    $display("rows %0d, opened %0d, revokes returned %0d kept %0d, requests %0d, answers %0d",
             ROWS, rows_opened, revokes_returned, revokes_kept, requests_taken, answers_taken);
    if (errors == 0) begin
      $display("PASS rrc_top_units_tb");
    end else begin
      $display("FAIL rrc_top_units_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL rrc_top_units_tb: time-out with producer done %0b, APB done %0b, answers %0d, requests %0d",
             producer_done, apb_done, answers_taken, requests_taken);
    $fatal(1);
  end

endmodule
