// Directory partition testbench
`timescale 1ns / 1ps

module rrc_directory_tb;
  import rrc_pkg::*;

  // Message delays between the write-port units and the directory, in cycles
  localparam int UP = 2;
  localparam int DOWN = 2;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_REQUESTS = 65536;
  localparam int MAX_EDGES = 120000;
  localparam int NONE = -1;
  localparam int FAR = 1 << 30;

  // A spare more than SPARE_AGE pages behind the head is revoked. The ring takes one revoke per
  // five cycles here (the units answer in four), so four stale spares are all revoked well
  // within STALE_LIMIT cycles.
  localparam int SPARE_AGE = 8;
  localparam int STALE_LIMIT = 24;

  // The fetch units of the tests release within a few hundred cycles, so a producer that waits
  // longer than WAIT_LIMIT cycles for a page finds the ring stuck
  localparam int WAIT_LIMIT = 2000;

  // Row states of the bench
  localparam int ROW_QUEUED = 0;
  localparam int ROW_WRITING = 1;
  localparam int ROW_FINISHED = 2;
  localparam int ROW_STORED = 3;
  localparam int ROW_CANCELLED = 4;

  // Clock and test selection
  real   period_ns = 0.943;
  string test_name = "basic";
  bit    trace = 1'b0;
  logic  clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Device under test
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        alive;
  logic [3:0]  req_valid;
  logic [7:0]  req_op;
  logic [63:0] req_tag;
  logic [23:0] req_slot;
  logic [19:0] req_tile;
  logic [3:0]  req_credit;
  logic [3:0]  rsp_valid;
  logic [7:0]  rsp_kind;
  logic [23:0] rsp_slot;
  logic [3:0]  rsp_last;
  logic [3:0]  rsp_error;
  logic [3:0]  rsp_credit;
  logic [3:0]  rd_valid;
  logic [35:0] rd_addr;
  logic [7:0]  rd_port;
  logic [3:0]  write_due;
  logic [3:0]  page_req;
  logic [3:0]  page_grant;
  logic [23:0] page_id;
  logic [3:0]  row_open;
  logic [63:0] row_tag;
  logic [3:0]  page_link;
  logic [3:0]  hdr_valid;
  logic [19:0] hdr_tile;
  logic [43:0] hdr_start;
  logic [15:0] hdr_length;
  logic [3:0]  row_stored;
  logic [3:0]  cancel;
  logic [3:0]  cancel_row;
  logic [3:0]  cancel_drained;
  logic [3:0]  revoke;
  logic [3:0]  revoke_ack;
  logic [3:0]  revoke_kept;
  logic        page_wait;

  rrc_directory dut (.*);

  // Bench failure
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s (test %s, edge %0d)", reason, test_name, edge_count);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // Edge counter; step n runs at the falling edge after rising edge n
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ---------------------------------------------------------------- rows
  int row_total = 0;
  int row_producer [MAX_ROWS];
  int row_tag_value [MAX_ROWS];
  int row_parity [MAX_ROWS];
  int row_length [MAX_ROWS][32];
  int row_start [MAX_ROWS][32];
  int row_pages [MAX_ROWS][12];
  int row_page_count [MAX_ROWS];
  int row_state [MAX_ROWS];
  int row_open_edge [MAX_ROWS];
  int row_close_edge [MAX_ROWS];
  int row_last_tile_edge [MAX_ROWS];
  int row_stored_edge [MAX_ROWS];
  int row_written_edge [MAX_ROWS][2];
  int row_seal_edge [MAX_ROWS];
  int row_cancel_edge [MAX_ROWS];
  int row_drained_edge [MAX_ROWS];
  int row_slot_seen [MAX_ROWS];
  int row_refs [MAX_ROWS][4];
  int row_gone_edge [MAX_ROWS];
  int row_mark_edge [MAX_ROWS];
  int row_marked_edge [MAX_ROWS];
  int tag_row [int];
  int next_tag = 16'h1000;

  // Create a row; lengths: 0 all one segment, 1 all twelve, 2 random, 3 mixed long and short,
  // 4 one segment but tile 0 of two
  function automatic int new_row(input int producer, input int lengths);
    int r;
    r = row_total;
    row_total++;
    if (row_total > MAX_ROWS) begin
      fail("row table full");
    end
    row_producer[r] = producer;
    row_tag_value[r] = next_tag;
    next_tag = (next_tag + 16'h0107) & 16'hffff;
    tag_row[row_tag_value[r]] = r;
    for (int t = 0; t < 32; t++) begin
      case (lengths)
        0: row_length[r][t] = 1;
        1: row_length[r][t] = 12;
        2: row_length[r][t] = 1 + $urandom_range(11);
        4: row_length[r][t] = (t == 0) ? 2 : 1;
        default: row_length[r][t] = (t % 5 == 2) ? 12 : 1 + (t % 3);
      endcase
      row_start[r][t] = NONE;
    end
    row_page_count[r] = 0;
    row_state[r] = ROW_QUEUED;
    row_parity[r] = NONE;
    row_open_edge[r] = FAR;
    row_close_edge[r] = FAR;
    row_last_tile_edge[r] = FAR;
    row_stored_edge[r] = FAR;
    row_written_edge[r][0] = FAR;
    row_written_edge[r][1] = FAR;
    row_seal_edge[r] = FAR;
    row_cancel_edge[r] = FAR;
    row_drained_edge[r] = FAR;
    row_slot_seen[r] = NONE;
    row_gone_edge[r] = FAR;
    row_mark_edge[r] = FAR;
    row_marked_edge[r] = FAR;
    for (int p = 0; p < 4; p++) begin
      row_refs[r][p] = 0;
    end
    return r;
  endfunction

  // Segment address of segment i of tile t, through the row's pages
  function automatic int segment_address(input int r, input int t, input int i);
    int address;
    int index;
    address = row_start[r][t];
    index = 0;
    for (int j = 0; j < row_page_count[r]; j++) begin
      if (row_pages[r][j] == address / 32) index = j;
    end
    if ((address % 32) + i >= 32) begin
      return row_pages[r][index + 1] * 32 + (address % 32) + i - 32;
    end
    return address + i;
  endfunction

  function automatic int total_refs(input int r);
    return row_refs[r][0] + row_refs[r][1] + row_refs[r][2] + row_refs[r][3];
  endfunction

  // ---------------------------------------------------------------- pages
  int page_row [64];
  int page_spare_of [64];
  int page_return_edge [64];
  int page_granted_at [64];
  int page_grants [64];
  int expected_head = 0;
  int grant_count = 0;
  int evictions = 0;
  int cancels_writing = 0;
  int cancels_finished = 0;
  int revokes_returned = 0;
  int revokes_kept = 0;
  int revokes_stale = 0;
  int marked_rows = 0;
  int marked_misses = 0;
  int drains = 0;
  int wait_cycles_seen = 0;
  int page_wait_run = 0;
  int page_wait_longest = 0;
  int due_blocks = 0;
  bit grant_at [MAX_EDGES];
  bit revoke_at [MAX_EDGES];
  bit drain_at [MAX_EDGES];
  logic [3:0] page_req_at [MAX_EDGES];
  int reset_edge = FAR;
  int reclaim_check_row [$];
  int reclaim_check_edge [$];

  // ---------------------------------------------------------------- producers
  int  producer_queue [4][$];
  int  producer_row [4];
  int  producer_tile [4];
  int  producer_beat [4];
  int  producer_page [4];
  int  producer_offset [4];
  bit  producer_spare_valid [4];
  int  producer_spare [4];
  bit  producer_returned [4];
  int  producer_finished [4];
  int  producer_store_at [4];
  int  producer_drain_rows [4][$];
  int  producer_drain_at [4][$];
  int  producer_next_parity [4];
  int  producer_last_rows [4][$];
  bit  producer_enabled [4];
  bit  producer_pause [4];
  bit  producer_no_start [4];
  bit  producer_no_link [4];
  bit  producer_no_request [4];
  bit  producer_hold_fields [4];
  int  producer_stop_tile [4];
  int  producer_stop_beat [4];
  int  producer_open_step [4];
  int  producer_use_edge [4];
  int  producer_grant_edge [4];
  int  producer_grant_page [4];
  int  producer_revoke_edge [4];
  int  producer_stale_cycles [4];
  int  producer_gap [4];
  int  producer_store_delay [4];
  int  producer_drain_delay [4];
  int  producer_beats [4];

  // Messages of this step, then the delay lines
  bit  message_page_req [4];
  bit  message_row_open [4];
  int  message_row_tag [4];
  bit  message_page_link [4];
  bit  message_hdr_valid [4];
  int  message_hdr_tile [4];
  int  message_hdr_start [4];
  int  message_hdr_length [4];
  bit  message_row_stored [4];
  bit  message_cancel_drained [4];
  bit  message_revoke_ack [4];
  bit  message_revoke_kept [4];
  int  sent_hdr_tile [4];
  int  sent_hdr_start [4];
  int  sent_hdr_length [4];
  int  sent_row_tag [4];
  logic [31:0] noise_state = 32'h2545_f491;

  // Draw field noise from a generator of its own, so that the runs' other random choices stay put
  function automatic int noise(input int limit);
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state % (limit + 1));
  endfunction
  logic [255:0] up_line [UP];
  logic [63:0]  down_line [DOWN];

  // Header half writes as the directory orders them
  int hdr_event_row [$];
  int hdr_event_tile [$];
  int hdr_event_edge [$];
  int write_pending_row [4][2];
  int write_pending_edge [4][2];

  // ---------------------------------------------------------------- ports
  int request_total = 0;
  int request_port [MAX_REQUESTS];
  int request_op [MAX_REQUESTS];
  int request_tag [MAX_REQUESTS];
  int request_slot [MAX_REQUESTS];
  int request_tile [MAX_REQUESTS];
  bit request_exact [MAX_REQUESTS];
  int request_enqueue [MAX_REQUESTS];
  int request_pop [MAX_REQUESTS];
  int request_answers [MAX_REQUESTS];
  int request_expected [MAX_REQUESTS];
  int request_row [MAX_REQUESTS];
  int request_first_edge [MAX_REQUESTS];
  int request_last_edge [MAX_REQUESTS];
  int request_kind [MAX_REQUESTS];
  int request_result_slot [MAX_REQUESTS];
  int request_error [MAX_REQUESTS];
  int port_send [4][$];
  int port_wait_pop [4][$];
  int port_wait_answer [4][$];
  int port_credits [4];
  int port_outstanding [4];
  int port_credit_delay [4];
  int port_credit_at [4][$];
  int port_previous_last [4];
  int port_previous_first [4];
  int port_previous_advance [4];
  bit port_buffer_valid [4];
  int port_buffer_slot [4];
  int port_buffer_half [4];
  int slot_row [64];
  int command_edge [4][$];
  int command_bank [4][$];
  bit delivery_valid [8][4];
  int delivery_port [8][4];
  int delivery_address [8][4];
  bit due_driven [4];
  int due_mode = 0;
  bit due_next [4];
  int hits = 0;
  int misses = 0;
  int segments = 0;
  int saturations = 0;
  int over_releases = 0;
  bit running = 1'b0;
  bit in_reset = 1'b1;
  event step_done;

  // Clear every model, as a core reset does
  task automatic clear_models();
    tag_row.delete();
    for (int p = 0; p < 64; p++) begin
      page_row[p] = NONE;
      page_spare_of[p] = NONE;
      page_return_edge[p] = NONE;
      page_granted_at[p] = NONE;
      page_grants[p] = 0;
      slot_row[p] = NONE;
    end
    expected_head = 0;
    for (int k = 0; k < 4; k++) begin
      producer_queue[k].delete();
      producer_row[k] = NONE;
      producer_spare_valid[k] = 1'b0;
      producer_returned[k] = 1'b0;
      producer_finished[k] = NONE;
      producer_drain_rows[k].delete();
      producer_drain_at[k].delete();
      producer_last_rows[k].delete();
      producer_next_parity[k] = 0;
      producer_open_step[k] = NONE;
      producer_use_edge[k] = NONE;
      producer_grant_edge[k] = NONE;
      producer_grant_page[k] = NONE;
      producer_revoke_edge[k] = NONE;
      producer_stale_cycles[k] = 0;
      sent_hdr_tile[k] = 0;
      sent_hdr_start[k] = 0;
      sent_hdr_length[k] = 0;
      sent_row_tag[k] = 0;
      write_pending_row[k][0] = NONE;
      write_pending_row[k][1] = NONE;
      port_send[k].delete();
      port_wait_pop[k].delete();
      port_wait_answer[k].delete();
      port_credits[k] = REQ_DEPTH;
      port_outstanding[k] = 0;
      port_credit_at[k].delete();
      port_previous_last[k] = 0;
      port_previous_first[k] = 0;
      port_previous_advance[k] = 0;
      port_buffer_valid[k] = 1'b0;
      command_edge[k].delete();
      command_bank[k].delete();
      due_next[k] = 1'b0;
      due_driven[k] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 4; b++) begin
        delivery_valid[i][b] = 1'b0;
      end
    end
    for (int i = 0; i < UP; i++) begin
      up_line[i] = '0;
    end
    for (int i = 0; i < DOWN; i++) begin
      down_line[i] = '0;
    end
    hdr_event_row.delete();
    hdr_event_tile.delete();
    hdr_event_edge.delete();
    last_revoke_edge = NONE;
    reclaim_check_row.delete();
    reclaim_check_edge.delete();
  endtask

  // ---------------------------------------------------------------- requests
  function automatic int send(input int p, input int op, input int tag, input int slot,
                              input int tile, input bit exact);
    int id;
    id = request_total;
    request_total++;
    if (request_total > MAX_REQUESTS) begin
      fail("request table full");
    end
    request_port[id] = p;
    request_op[id] = op;
    request_tag[id] = tag;
    request_slot[id] = slot;
    request_tile[id] = tile;
    request_exact[id] = exact;
    request_enqueue[id] = FAR;
    request_pop[id] = FAR;
    request_answers[id] = 0;
    request_expected[id] = NONE;
    request_row[id] = NONE;
    request_first_edge[id] = FAR;
    request_last_edge[id] = FAR;
    request_kind[id] = NONE;
    request_result_slot[id] = NONE;
    request_error[id] = NONE;
    port_send[p].push_back(id);
    return id;
  endfunction

  // ---------------------------------------------------------------- per-cycle checks
  task automatic check_idle_outputs();
    if (scan_out !== 4'd0) fail("scan_out is not 0");
    for (int b = 0; b < 4; b++) begin
      if (!rd_valid[b] && (rd_addr[9*b +: 9] !== 9'd0 || rd_port[2*b +: 2] !== 2'd0)) begin
        fail($sformatf("bank %0d command fields not 0 while idle", b));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!rsp_valid[p] && (rsp_kind[2*p +: 2] !== 2'd0 || rsp_slot[6*p +: 6] !== 6'd0
                            || rsp_last[p] !== 1'b0 || rsp_error[p] !== 1'b0)) begin
        fail($sformatf("port %0d answer fields not 0 while idle", p));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!page_grant[k] && page_id[6*k +: 6] !== 6'd0) fail($sformatf("page_id %0d not 0 while idle", k));
      if (!cancel[k] && cancel_row[k] !== 1'b0) fail($sformatf("cancel_row %0d not 0 while idle", k));
    end
    if ((^{req_credit, rsp_valid, rsp_kind, rsp_slot, rsp_last, rsp_error, rd_valid, rd_addr, rd_port,
           page_grant, page_id, cancel, cancel_row, revoke, page_wait, alive}) === 1'bx) begin
      fail("an output is unknown");
    end
  endtask

  // Record read commands and schedule the bank answers four edges later
  task automatic observe_banks(input int n);
    for (int b = 0; b < 4; b++) begin
      delivery_valid[(n + 4) % 8][b] = 1'b0;
      if (rd_valid[b]) begin
        if (due_driven[b]) fail($sformatf("bank %0d read issued in the slot that write_due emptied", b));
        delivery_valid[(n + 4) % 8][b] = 1'b1;
        delivery_port[(n + 4) % 8][b] = rd_port[2*b +: 2];
        delivery_address[(n + 4) % 8][b] = {rd_addr[9*b +: 9], 2'(b)};
        command_edge[rd_port[2*b +: 2]].push_back(n);
        command_bank[rd_port[2*b +: 2]].push_back(b);
      end
    end
  endtask

  // Follow the ring's eviction marks. While a producer waits no page is free, so the tail is the
  // head page, which the bench knows. A sealed row on that page may be marked from the edge that
  // shows the wait; it is surely marked when the page was also the head in the cycle before (no
  // grant at the last edge) and no revoke or drain could hold the examination. An acquire tests
  // the mark in its last stage 3 cycle, the one before its stage edge, and may miss from the
  // first edge on and must miss from the second, since a mark ends only with the eviction.
  function automatic bit examination_held(input int n);
    for (int x = n - 4; x <= n - 1; x++) begin
      if (x >= 0 && (revoke_at[x] || drain_at[x])) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic observe_marks(input int n, input int head_before);
    int r;
    if (!page_wait) return;
    r = page_row[head_before];
    if (r == NONE || row_state[r] != ROW_STORED || row_seal_edge[r] > n - 1 || row_gone_edge[r] != FAR) return;
    if (row_mark_edge[r] == FAR) row_mark_edge[r] = n;
    if (row_marked_edge[r] == FAR && !grant_at[n - 1] && !examination_held(n)) begin
      row_marked_edge[r] = n;
      marked_rows++;
      if (trace) $display("  trace: edge %0d row %0d marked on page %0d", n, r, head_before);
    end
  endtask

  // Work out the answer that a request should get, at its first answer
  task automatic expect_first(input int id, input int p, input int n);
    int r;
    int stage;
    int slot;
    int count;
    bit sealed_at_match;
    stage = n - 4;
    request_expected[id] = 1;
    request_error[id] = 0;
    case (request_op[id])
      int'(OP_ACQUIRE): begin
        r = tag_row.exists(request_tag[id]) ? tag_row[request_tag[id]] : NONE;
        request_row[id] = r;
        request_kind[id] = int'(KIND_MISS);
        request_result_slot[id] = 0;
        if (r != NONE) begin
          sealed_at_match = row_seal_edge[r] <= request_pop[id] - 1
                            && row_gone_edge[r] - 2 > request_pop[id] - 1;
          if (sealed_at_match && row_gone_edge[r] - 2 > stage && row_marked_edge[r] > stage - 1) begin
            if (row_refs[r][p] == MAX_REFS) begin
              request_error[id] = 1;
            end else begin
              request_kind[id] = int'(KIND_HIT);
              request_result_slot[id] = row_slot_seen[r];
            end
          end
        end
      end
      int'(OP_READ): begin
        slot = request_slot[id];
        r = slot_row[slot];
        count = (r == NONE) ? 0 : row_refs[r][p];
        request_result_slot[id] = slot;
        if (count > 0) begin
          request_row[id] = r;
          request_kind[id] = int'(KIND_SEGMENT);
          request_expected[id] = row_length[r][request_tile[id]];
        end else begin
          request_kind[id] = int'(KIND_MISS);
        end
      end
      int'(OP_RELEASE): begin
        slot = request_slot[id];
        r = slot_row[slot];
        count = (r == NONE) ? 0 : row_refs[r][p];
        request_row[id] = r;
        request_kind[id] = int'(KIND_RELEASE);
        request_result_slot[id] = slot;
        request_error[id] = (count == 0);
      end
      default: begin
        request_kind[id] = int'(KIND_MISS);
        request_result_slot[id] = 0;
        request_error[id] = 1;
      end
    endcase
  endtask

  // Follow the port's buffer of its last half header, in request order. A read
  // with a reference that misses the buffer needs its entry from the header
  // SRAM. Every read loads the buffer, and an acquire hit clears it when it
  // holds the acquired slot.
  function automatic bit buffer_holds(input int p, input int slot, input int half);
    return port_buffer_valid[p] && port_buffer_slot[p] == slot && port_buffer_half[p] == half;
  endfunction

  function automatic bit needs_header_read(input int id, input int p);
    int half;
    half = request_tile[id] / 16;
    needs_header_read = 1'b0;
    case (request_op[id])
      int'(OP_READ): begin
        if (!buffer_holds(p, request_slot[id], half) && request_kind[id] == int'(KIND_SEGMENT)) begin
          needs_header_read = 1'b1;
        end
        port_buffer_valid[p] = 1'b1;
        port_buffer_slot[p] = request_slot[id];
        port_buffer_half[p] = half;
      end
      int'(OP_ACQUIRE): begin
        if (request_kind[id] == int'(KIND_HIT) && port_buffer_slot[p] == request_result_slot[id]) begin
          port_buffer_valid[p] = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Check one answer against the oldest open request of its port
  task automatic check_answer(input int p, input int n, input int kind, input int slot,
                              input bit last, input bit error, input int banks_found,
                              input int bank_address);
    int id;
    int r;
    int index;
    int address;
    int stage;
    bit needs_read;
    int macro_wait;
    int head_edge;
    int advance_edge;
    int exact_edge;
    if (port_wait_answer[p].size() == 0) fail($sformatf("port %0d answer without a request", p));
    id = port_wait_answer[p][0];
    index = request_answers[id];
    stage = n - 4;
    if (index == 0) begin
      if (request_pop[id] == FAR || stage < request_pop[id] + 1) begin
        fail($sformatf("port %0d answer before its request left the queue", p));
      end
      if (n < request_enqueue[id] + 6) fail($sformatf("port %0d answer faster than 6 edges", p));
      expect_first(id, p, n);
      // A read that reads the header SRAM while the request ahead still holds stage 3 finds its
      // half in the buffer when it moves up, so only a read that moves up in the cycle of its
      // SRAM read waits
      head_edge = request_enqueue[id] + 5;
      if (port_previous_advance[p] + 1 > head_edge) head_edge = port_previous_advance[p] + 1;
      advance_edge = head_edge;
      if (port_previous_first[p] > advance_edge) advance_edge = port_previous_first[p];
      needs_read = needs_header_read(id, p);
      macro_wait = needs_read && advance_edge == head_edge;
      exact_edge = advance_edge + 1 + macro_wait;
      if (port_previous_last[p] + 1 > exact_edge) exact_edge = port_previous_last[p] + 1;
      port_previous_advance[p] = request_exact[id] ? advance_edge : n - 1 - macro_wait;
      if (request_exact[id] && n != exact_edge) begin
        fail($sformatf("port %0d request %0d answered at edge %0d, expected %0d (enqueued at %0d, previous at %0d, header SRAM wait %0d)",
                       p, id, n, exact_edge, request_enqueue[id], port_previous_last[p], macro_wait));
      end
      r = request_row[id];
      if (trace && r != NONE) begin
        $display("  trace: port %0d request %0d op %0d enqueue %0d pop %0d answer %0d row %0d close %0d stored %0d written %0d %0d seal %0d",
                 p, id, request_op[id], request_enqueue[id], request_pop[id], n, r, row_close_edge[r],
                 row_stored_edge[r], row_written_edge[r][0], row_written_edge[r][1], row_seal_edge[r]);
      end

      // Allow the miss of a sealed row that the ring may have marked by then; the mark is then
      // certain from this stage on
      if (request_op[id] == int'(OP_ACQUIRE) && r != NONE
          && (request_kind[id] == int'(KIND_HIT) || request_error[id] == 1)
          && kind == int'(KIND_MISS) && error == 1'b0 && row_mark_edge[r] <= stage - 1) begin
        request_kind[id] = int'(KIND_MISS);
        request_result_slot[id] = 0;
        request_error[id] = 0;
        if (row_marked_edge[r] > stage - 1) row_marked_edge[r] = stage - 1;
      end
      if (request_op[id] == int'(OP_ACQUIRE) && r != NONE && kind == int'(KIND_HIT) && row_marked_edge[r] <= stage - 1) begin
        fail($sformatf("acquire of row %0d hit in stage 3 at edge %0d, after the ring marked it at edge %0d",
                       r, stage - 1, row_marked_edge[r]));
      end
      if (request_op[id] == int'(OP_ACQUIRE) && r != NONE && kind == int'(KIND_MISS) && row_mark_edge[r] <= stage - 1
          && row_gone_edge[r] - 2 > stage) begin
        marked_misses++;
      end

      // Learn the slot of a row at its first hit
      if (request_op[id] == int'(OP_ACQUIRE) && request_kind[id] == int'(KIND_HIT)
          && request_result_slot[id] == NONE) begin
        if (kind == int'(KIND_HIT)) begin
          if (slot_row[slot] != NONE && slot_row[slot] != r && total_refs(slot_row[slot]) > 0) begin
            fail($sformatf("row %0d hit in slot %0d, still held by row %0d", r, slot, slot_row[slot]));
          end
          row_slot_seen[r] = slot;
          slot_row[slot] = r;
        end
        request_result_slot[id] = slot;
      end
      request_first_edge[id] = n;
      port_previous_first[p] = n;
    end else if (request_exact[id] && n != request_last_edge[id] + 1) begin
      fail($sformatf("port %0d segment %0d of request %0d not in the next cycle", p, index, id));
    end

    // Compare the answer
    if (kind != request_kind[id] || slot != request_result_slot[id] || error != request_error[id]
        || last != (index == request_expected[id] - 1)) begin
      fail($sformatf("port %0d request %0d op %0d answer %0d: kind %0d slot %0d last %0d error %0d, expected kind %0d slot %0d last %0d error %0d",
                     p, id, request_op[id], index, kind, slot, last, error, request_kind[id],
                     request_result_slot[id], index == request_expected[id] - 1, request_error[id]));
    end
    if (kind == int'(KIND_SEGMENT)) begin
      r = request_row[id];
      address = segment_address(r, request_tile[id], index);
      if (banks_found != 1 || bank_address != address) begin
        fail($sformatf("port %0d segment %0d of row %0d tile %0d: %0d bank answers, address %0d, expected %0d",
                       p, index, r, request_tile[id], banks_found, bank_address, address));
      end
      segments++;
    end else if (banks_found != 0) begin
      fail($sformatf("port %0d bank answer beside a directory answer", p));
    end

    // Apply the answer to the reference counts
    if (index == 0) begin
      r = request_row[id];
      if (kind == int'(KIND_HIT)) begin
        if (row_gone_edge[r] - 2 <= stage) fail($sformatf("hit on row %0d after its pages were reused", r));
        row_refs[r][p]++;
        hits++;
      end else if (kind == int'(KIND_MISS)) begin
        misses++;
      end
      if (request_op[id] == int'(OP_ACQUIRE) && error) saturations++;
      if (kind == int'(KIND_RELEASE) && !error) begin
        row_refs[r][p]--;
      end
      if (kind == int'(KIND_RELEASE) && error) over_releases++;
    end
    request_answers[id]++;
    request_last_edge[id] = n;
    if (request_answers[id] == request_expected[id]) begin
      void'(port_wait_answer[p].pop_front());
      port_previous_last[p] = n;
    end
  endtask

  // Check page grants against the ring order and against the rows that still need their pages
  task automatic observe_grant(input int k, input int n, input int page);
    int r;
    grant_count++;
    if (page != expected_head) fail($sformatf("grant of page %0d, ring head is %0d", page, expected_head));
    expected_head = (expected_head + 1) % 64;
    if (page_spare_of[page] != NONE) fail($sformatf("page %0d granted while producer %0d holds it", page, page_spare_of[page]));
    // A returned page turns dead with the revoke_ack and is freed only as the tail passes it
    if (page_return_edge[page] != NONE && n < page_return_edge[page] + 3) begin
      fail($sformatf("returned page %0d granted before the tail could pass it", page));
    end
    page_return_edge[page] = NONE;
    r = page_row[page];
    if (r != NONE) begin
      case (row_state[r])
        ROW_WRITING, ROW_FINISHED: fail($sformatf("page %0d of live row %0d granted again", page, r));
        ROW_CANCELLED: begin
          if (n < row_drained_edge[r] + 4) fail($sformatf("page %0d of cancelled row %0d freed before cancel_drained", page, r));
        end
        default: begin
          if (row_gone_edge[r] == FAR) begin
            if (row_seal_edge[r] > n - 2) fail($sformatf("row %0d evicted before it was sealed", r));
            if (row_mark_edge[r] > n - 3) fail($sformatf("row %0d evicted without a mark at the ring's tail", r));
            row_gone_edge[r] = n;
            evictions++;
            reclaim_check_row.push_back(r);
            reclaim_check_edge.push_back(n + 5);
          end
        end
      endcase
    end
    page_row[page] = NONE;
    page_spare_of[page] = k;
    page_granted_at[page] = n;
    page_grants[page]++;
    grant_at[n] = 1'b1;
    producer_grant_edge[k] = n;
    producer_grant_page[k] = page;
  endtask

  // Ring view of producer k's spare in cycle c: granted by then, not yet used and not revoked
  function automatic bit spare_held(input int k, input int c);
    int g;
    g = producer_grant_edge[k];
    if (g == NONE || g > c) return 1'b0;
    if (producer_use_edge[k] > g && producer_use_edge[k] <= c) return 1'b0;
    if (producer_revoke_edge[k] >= g && producer_revoke_edge[k] <= c) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int spare_age(input int k, input int head);
    return (head - producer_grant_page[k] + 64) % 64;
  endfunction

  // A revoke takes either a stale spare, lowest producer first, or the spare on the tail page
  // while a producer waits, and never two at once
  int last_revoke_edge = NONE;

  task automatic check_revoke(input int k, input int n, input int head_before);
    int age;
    bit at_tail;
    if (producer_grant_edge[k] == NONE || producer_grant_edge[k] > n - 1) begin
      fail($sformatf("revoke to producer %0d, which holds no spare", k));
    end
    if (last_revoke_edge != NONE && n - last_revoke_edge < 5) begin
      fail($sformatf("revoke to producer %0d while the revoke of edge %0d is pending", k, last_revoke_edge));
    end
    age = spare_age(k, head_before);
    at_tail = page_wait && producer_grant_page[k] == head_before;
    if (!at_tail && age <= SPARE_AGE) begin
      fail($sformatf("revoke of producer %0d's page %0d, %0d pages behind the head and not at the tail",
                     k, producer_grant_page[k], age));
    end
    if (!at_tail) begin
      revokes_stale++;
      for (int j = 0; j < k; j++) begin
        if (spare_held(j, n - 1) && spare_age(j, head_before) > SPARE_AGE) begin
          fail($sformatf("stale spare of producer %0d revoked before the one of producer %0d", k, j));
        end
      end
    end
    producer_revoke_edge[k] = n;
    last_revoke_edge = n;
    revoke_at[n] = 1'b1;
  endtask

  // Find the row that a cancel names
  function automatic int cancelled_row(input int k, input int parity);
    for (int i = producer_last_rows[k].size() - 1; i >= 0; i--) begin
      if (row_parity[producer_last_rows[k][i]] == parity) return producer_last_rows[k][i];
    end
    return NONE;
  endfunction

  // Header half writes: lowest producer first on each macro, one a cycle
  task automatic model_header_writes(input int n);
    int h;
    int r;
    while (hdr_event_edge.size() > 0 && hdr_event_edge[0] <= n - 1) begin
      r = hdr_event_row[0];
      h = hdr_event_tile[0] / 16;
      if (hdr_event_tile[0] % 16 == 15 && row_cancel_edge[r] > n) begin
        write_pending_row[row_producer[r]][h] = r;
        write_pending_edge[row_producer[r]][h] = n;
      end
      if (hdr_event_tile[0] == 31 && row_cancel_edge[r] > n - 1) begin
        row_close_edge[r] = n;
      end
      void'(hdr_event_row.pop_front());
      void'(hdr_event_tile.pop_front());
      void'(hdr_event_edge.pop_front());
    end
    for (h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        if (write_pending_row[k][h] != NONE && write_pending_edge[k][h] <= n) begin
          r = write_pending_row[k][h];
          row_written_edge[r][h] = n + 1;
          write_pending_row[k][h] = NONE;
          break;
        end
      end
    end
  endtask

  // Seal edge: one edge after stored, both halves and closing are all in place
  task automatic model_seals(input int n);
    int latest;
    for (int r = 0; r < row_total; r++) begin
      if (row_state[r] == ROW_STORED && row_seal_edge[r] == FAR && row_stored_edge[r] != FAR
          && row_written_edge[r][0] != FAR && row_written_edge[r][1] != FAR && row_close_edge[r] != FAR) begin
        latest = row_stored_edge[r] + 1;
        if (row_written_edge[r][0] > latest) latest = row_written_edge[r][0];
        if (row_written_edge[r][1] > latest) latest = row_written_edge[r][1];
        if (row_close_edge[r] > latest) latest = row_close_edge[r];
        row_seal_edge[r] = latest + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------- producer model
  task automatic producer_receive(input int k, input int n, input logic [63:0] word);
    int r;
    if (word[k]) begin
      if (producer_spare_valid[k]) fail($sformatf("producer %0d granted a second spare", k));
      producer_spare_valid[k] = 1'b1;
      producer_spare[k] = word[4 + 6*k +: 6];
    end
    if (word[28 + k]) begin
      r = cancelled_row(k, word[32 + k]);
      if (r == NONE || row_cancel_edge[r] == FAR) fail($sformatf("producer %0d cancel names no row", k));
      if (producer_row[k] == r) begin
        producer_row[k] = NONE;
        cancels_writing++;
      end else if (producer_finished[k] == r) begin
        producer_finished[k] = NONE;
        cancels_finished++;
      end else begin
        fail($sformatf("producer %0d cancel of row %0d that is neither written nor finishing", k, r));
      end
      row_state[r] = ROW_CANCELLED;
      producer_drain_rows[k].push_back(r);
      producer_drain_at[k].push_back(n + producer_drain_delay[k]);
    end
    if (word[36 + k]) begin
      message_revoke_ack[k] = 1'b1;
      message_revoke_kept[k] = !producer_spare_valid[k];
      if (producer_spare_valid[k]) begin
        page_spare_of[producer_spare[k]] = NONE;
        page_return_edge[producer_spare[k]] = n + UP;
        producer_spare_valid[k] = 1'b0;
        producer_returned[k] = 1'b1;
        revokes_returned++;
      end else begin
        revokes_kept++;
      end
    end
  endtask

  task automatic producer_step(input int k, input int n);
    int r;
    int address;
    bit move;

    // Report a finished row stored, and a cancelled row drained
    if (producer_finished[k] != NONE && n >= producer_store_at[k]) begin
      r = producer_finished[k];
      message_row_stored[k] = 1'b1;
      row_state[r] = ROW_STORED;
      row_stored_edge[r] = n + UP;
      producer_finished[k] = NONE;
    end
    if (producer_drain_rows[k].size() > 0 && n >= producer_drain_at[k][0]) begin
      r = producer_drain_rows[k].pop_front();
      void'(producer_drain_at[k].pop_front());
      message_cancel_drained[k] = 1'b1;
      row_drained_edge[r] = n + UP;
      drain_at[n + UP] = 1'b1;
      drains++;
    end

    // Write one beat when the model allows it
    move = producer_enabled[k] && !producer_pause[k] && ($urandom_range(99) >= producer_gap[k]);

    // A unit that gave its spare back asks again only for a beat that needs a page
    if (move && producer_row[k] == NONE && producer_queue[k].size() > 0 && !producer_no_start[k]
        && !producer_spare_valid[k]) begin
      producer_returned[k] = 1'b0;
    end
    if (move && producer_row[k] == NONE && producer_queue[k].size() > 0 && producer_spare_valid[k]
        && !producer_no_start[k]) begin
      r = producer_queue[k].pop_front();
      producer_row[k] = r;
      producer_tile[k] = 0;
      producer_beat[k] = 0;
      producer_page[k] = producer_spare[k];
      producer_offset[k] = 0;
      producer_spare_valid[k] = 1'b0;
      page_spare_of[producer_spare[k]] = NONE;
      page_row[producer_spare[k]] = r;
      row_pages[r][0] = producer_spare[k];
      row_page_count[r] = 1;
      row_state[r] = ROW_WRITING;
      row_parity[r] = producer_next_parity[k];
      producer_next_parity[k] ^= 1;
      row_open_edge[r] = n + UP;
      producer_open_step[k] = n;
      producer_use_edge[k] = n + UP;
      producer_last_rows[k].push_back(r);
      if (producer_last_rows[k].size() > 3) void'(producer_last_rows[k].pop_front());
      message_row_open[k] = 1'b1;
      message_row_tag[k] = row_tag_value[r];
    end else if (producer_row[k] == NONE) begin
      move = 1'b0;
    end
    r = producer_row[k];
    if (move && producer_tile[k] == producer_stop_tile[k] && producer_beat[k] == producer_stop_beat[k]) begin
      move = 1'b0;
    end
    if (move && producer_offset[k] == 32) begin
      if (producer_spare_valid[k] && !producer_no_link[k]) begin
        producer_use_edge[k] = n + UP;
        producer_page[k] = producer_spare[k];
        producer_offset[k] = 0;
        producer_spare_valid[k] = 1'b0;
        page_spare_of[producer_spare[k]] = NONE;
        page_row[producer_spare[k]] = r;
        row_pages[r][row_page_count[r]] = producer_spare[k];
        row_page_count[r]++;
        message_page_link[k] = 1'b1;
      end else begin
        if (!producer_no_link[k]) producer_returned[k] = 1'b0;
        move = 1'b0;
      end
    end
    if (move && producer_tile[k] == 31 && producer_beat[k] == row_length[r][31] - 1 && producer_finished[k] != NONE) begin
      move = 1'b0;
    end
    if (move) begin
      address = producer_page[k] * 32 + producer_offset[k];
      if (producer_beat[k] == 0) row_start[r][producer_tile[k]] = address;
      producer_offset[k]++;
      producer_beat[k]++;
      producer_beats[k]++;
      if (producer_beat[k] == row_length[r][producer_tile[k]]) begin
        message_hdr_valid[k] = 1'b1;
        message_hdr_tile[k] = producer_tile[k];
        message_hdr_start[k] = row_start[r][producer_tile[k]];
        message_hdr_length[k] = row_length[r][producer_tile[k]];
        hdr_event_row.push_back(r);
        hdr_event_tile.push_back(producer_tile[k]);
        hdr_event_edge.push_back(n + UP);
        producer_tile[k]++;
        producer_beat[k] = 0;
        if (producer_tile[k] == 32) begin
          row_last_tile_edge[r] = n + UP;
          row_state[r] = ROW_FINISHED;
          producer_finished[k] = r;
          producer_store_at[k] = n + producer_store_delay[k];
          producer_row[k] = NONE;
        end
      end
    end
    message_page_req[k] = producer_enabled[k] && !producer_spare_valid[k] && !producer_no_request[k]
                          && !producer_returned[k];
  endtask

  // ---------------------------------------------------------------- one cycle
  task automatic step();
    int n;
    int found;
    int address;
    int id;
    int head_before;
    logic [255:0] word;
    logic [63:0] down;
    n = edge_count;
    if (n >= MAX_EDGES - 8) fail("watchdog: test ran too long");

    // Outputs of edge n
    check_idle_outputs();
    if (page_wait && n > 0 && page_req_at[n - 1] == 4'd0) fail("page_wait without a page request");
    if (reset_edge != FAR && n >= reset_edge + 2 && (alive || |{req_credit, rsp_valid, rd_valid, page_grant, cancel, revoke})) begin
      fail("an output is active in reset");
    end
    if (!in_reset) begin
      if (!alive) fail("alive low outside reset");
      observe_banks(n);

      // Answers and the bank data of the same cycle
      for (int p = 0; p < 4; p++) begin
        found = 0;
        address = NONE;
        for (int b = 0; b < 4; b++) begin
          if (delivery_valid[n % 8][b] && delivery_port[n % 8][b] == p) begin
            found++;
            address = delivery_address[n % 8][b];
          end
        end
        if (rsp_valid[p]) begin
          check_answer(p, n, rsp_kind[2*p +: 2], rsp_slot[6*p +: 6], rsp_last[p], rsp_error[p], found, address);
          port_outstanding[p]++;
          if (port_outstanding[p] > RSP_DEPTH) fail($sformatf("port %0d exceeded its response credits", p));
          port_credit_at[p].push_back(port_credit_delay[p] < 0 ? FAR : n + port_credit_delay[p]);
        end else if (found != 0) begin
          fail($sformatf("port %0d bank data without its answer descriptor", p));
        end
        for (int b = 0; b < 4; b++) begin
          if (delivery_valid[n % 8][b] && delivery_port[n % 8][b] == p) delivery_valid[n % 8][b] = 1'b0;
        end
      end

      // Request queue credits
      for (int p = 0; p < 4; p++) begin
        if (req_credit[p]) begin
          if (port_wait_pop[p].size() == 0) fail($sformatf("port %0d credit without a queued request", p));
          id = port_wait_pop[p].pop_front();
          request_pop[id] = n;
          port_credits[p]++;
        end
      end

      // Marks, page grants, cancels and revokes, against the head of the cycle before
      head_before = expected_head;
      observe_marks(n, head_before);
      for (int k = 0; k < 4; k++) begin
        if (page_grant[k]) begin
          observe_grant(k, n, page_id[6*k +: 6]);
        end
        if (revoke[k] && producer_use_edge[k] > producer_grant_edge[k] && producer_use_edge[k] <= n - 1) begin
          fail($sformatf("revoke to producer %0d after its spare was used at edge %0d", k, producer_use_edge[k]));
        end
        if (revoke[k]) check_revoke(k, n, head_before);
        if (trace && (revoke[k] || cancel[k] || page_grant[k])) begin
          $display("  trace: edge %0d producer %0d grant %0d page %0d cancel %0d revoke %0d", n, k, page_grant[k],
                   page_id[6*k +: 6], cancel[k], revoke[k]);
        end
        if (cancel[k]) begin
          id = cancelled_row(k, cancel_row[k]);
          if (id == NONE) fail($sformatf("cancel of producer %0d names no row", k));
          if (row_cancel_edge[id] != FAR) fail($sformatf("row %0d cancelled twice", id));
          if (row_last_tile_edge[id] <= n - 1) fail($sformatf("row %0d cancelled after its last tile arrived", id));
          if (!page_wait || page_row[head_before] != id) begin
            fail($sformatf("row %0d cancelled while the ring's tail, page %0d, is not one of its pages", id, head_before));
          end
          row_cancel_edge[id] = n;
          for (int h = 0; h < 2; h++) begin
            if (write_pending_row[k][h] == id) write_pending_row[k][h] = NONE;
          end
        end
      end
      if (page_wait) wait_cycles_seen++;
      page_wait_run = page_wait ? page_wait_run + 1 : 0;
      if (page_wait_run > page_wait_longest) page_wait_longest = page_wait_run;
      if (page_wait_run > WAIT_LIMIT) fail($sformatf("a producer waited for a page for %0d cycles", WAIT_LIMIT));

      // Stale spares are revoked in bounded time
      for (int k = 0; k < 4; k++) begin
        if (spare_held(k, n) && spare_age(k, expected_head) > SPARE_AGE) begin
          producer_stale_cycles[k]++;
          if (producer_stale_cycles[k] > STALE_LIMIT) begin
            fail($sformatf("producer %0d's spare page %0d more than %0d pages behind the head for %0d cycles without a revoke",
                           k, producer_grant_page[k], SPARE_AGE, STALE_LIMIT));
          end
        end else begin
          producer_stale_cycles[k] = 0;
        end
      end

      // Reclaimed rows: every reference was released before the eviction
      while (reclaim_check_edge.size() > 0 && reclaim_check_edge[0] <= n) begin
        id = reclaim_check_row.pop_front();
        void'(reclaim_check_edge.pop_front());
        if (total_refs(id) != 0) fail($sformatf("row %0d evicted while referenced", id));
      end

      model_header_writes(n);
      model_seals(n);
    end

    // Producers: messages from the directory, then their own
    down = {24'd0, revoke, cancel_row, cancel, page_id, page_grant};
    for (int i = DOWN - 1; i > 0; i--) begin
      down_line[i] = down_line[i-1];
    end
    down_line[0] = in_reset ? 64'd0 : down;
    for (int k = 0; k < 4; k++) begin
      message_page_req[k] = 1'b0;
      message_row_open[k] = 1'b0;
      message_row_tag[k] = 0;
      message_page_link[k] = 1'b0;
      message_hdr_valid[k] = 1'b0;
      message_hdr_tile[k] = 0;
      message_hdr_start[k] = 0;
      message_hdr_length[k] = 0;
      message_row_stored[k] = 1'b0;
      message_cancel_drained[k] = 1'b0;
      message_revoke_ack[k] = 1'b0;
      message_revoke_kept[k] = 1'b0;
    end
    if (!in_reset) begin
      for (int k = 0; k < 4; k++) begin
        producer_receive(k, n, down_line[DOWN-1]);
        producer_step(k, n);
      end
    end

    // Fill the fields that go without their valid: the last values sent, or noise
    for (int k = 0; k < 4; k++) begin
      if (message_hdr_valid[k]) begin
        sent_hdr_tile[k] = message_hdr_tile[k];
        sent_hdr_start[k] = message_hdr_start[k];
        sent_hdr_length[k] = message_hdr_length[k];
      end else if (producer_hold_fields[k]) begin
        message_hdr_tile[k] = sent_hdr_tile[k];
        message_hdr_start[k] = sent_hdr_start[k];
        message_hdr_length[k] = sent_hdr_length[k];
      end else begin
        message_hdr_tile[k] = noise(31);
        message_hdr_start[k] = noise(2047);
        message_hdr_length[k] = noise(15);
      end
      if (message_row_open[k]) begin
        sent_row_tag[k] = message_row_tag[k];
      end else begin
        message_row_tag[k] = producer_hold_fields[k] ? sent_row_tag[k] : noise(16'hffff);
      end
      if (!message_revoke_ack[k]) message_revoke_kept[k] = producer_hold_fields[k] ? 1'b0 : 1'(noise(1));
    end

    // Pack the producer messages into the up line
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word[k] = message_page_req[k];
      word[4 + k] = message_row_open[k];
      word[8 + k] = message_page_link[k];
      word[12 + k] = message_hdr_valid[k];
      word[16 + k] = message_row_stored[k];
      word[20 + k] = message_cancel_drained[k];
      word[24 + k] = message_revoke_ack[k];
      word[28 + k] = message_revoke_kept[k];
      word[32 + 16*k +: 16] = 16'(message_row_tag[k]);
      word[96 + 5*k +: 5] = 5'(message_hdr_tile[k]);
      word[116 + 11*k +: 11] = 11'(message_hdr_start[k]);
      word[160 + 4*k +: 4] = 4'(message_hdr_length[k]);
    end
    for (int i = UP - 1; i > 0; i--) begin
      up_line[i] = up_line[i-1];
    end
    up_line[0] = word;
    word = (UP == 1) ? up_line[0] : up_line[UP-1];
    page_req = word[3:0];
    page_req_at[n + 1] = word[3:0];
    row_open = word[7:4];
    page_link = word[11:8];
    hdr_valid = word[15:12];
    row_stored = word[19:16];
    cancel_drained = word[23:20];
    revoke_ack = word[27:24];
    revoke_kept = word[31:28];
    row_tag = word[95:32];
    hdr_tile = word[115:96];
    hdr_start = word[159:116];
    hdr_length = word[175:160];

    // Requests: one a cycle per port, within the queue credits
    req_valid = '0;
    for (int p = 0; p < 4; p++) begin
      req_op[2*p +: 2] = 2'($urandom_range(3));
      req_tag[16*p +: 16] = 16'($urandom);
      req_slot[6*p +: 6] = 6'($urandom);
      req_tile[5*p +: 5] = 5'($urandom);
      if (!in_reset && alive && port_send[p].size() > 0 && port_credits[p] > 0) begin
        id = port_send[p].pop_front();
        req_valid[p] = 1'b1;
        req_op[2*p +: 2] = 2'(request_op[id]);
        req_tag[16*p +: 16] = 16'(request_tag[id]);
        req_slot[6*p +: 6] = 6'(request_slot[id]);
        req_tile[5*p +: 5] = 5'(request_tile[id]);
        request_enqueue[id] = n + 1;
        port_credits[p]--;
        port_wait_pop[p].push_back(id);
        port_wait_answer[p].push_back(id);
      end
    end

    // Response credits back to the directory
    for (int p = 0; p < 4; p++) begin
      rsp_credit[p] = 1'b0;
      if (port_credit_at[p].size() > 0 && port_credit_at[p][0] <= n) begin
        void'(port_credit_at[p].pop_front());
        rsp_credit[p] = 1'b1;
        port_outstanding[p]--;
      end
    end

    // write_due from the banks
    for (int b = 0; b < 4; b++) begin
      case (due_mode)
        1: due_driven[b] = ($urandom_range(99) < 15);
        2: due_driven[b] = due_next[b];
        default: due_driven[b] = 1'b0;
      endcase
      due_next[b] = 1'b0;
      write_due[b] = due_driven[b];
    end
    -> step_done;
  endtask

  always @(negedge clk) begin
    if (running) step();
  end

  // ---------------------------------------------------------------- scenario steps
  task automatic cycles(input int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_port(input int p, input int limit);
    int waited;
    waited = 0;
    while (port_send[p].size() > 0 || port_wait_answer[p].size() > 0) begin
      @(step_done);
      waited++;
      if (waited > limit) fail($sformatf("port %0d requests not answered in %0d cycles", p, limit));
    end
  endtask

  task automatic wait_ports(input int limit);
    for (int p = 0; p < 4; p++) begin
      wait_port(p, limit);
    end
  endtask

  task automatic wait_rows(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (producer_enabled[k] && (producer_queue[k].size() > 0 || producer_row[k] != NONE || producer_finished[k] != NONE)) busy = 1'b1;
      end
      if (busy) begin
        @(step_done);
        waited++;
        if (waited > limit) fail($sformatf("rows not written in %0d cycles", limit));
      end
    end while (busy);
  endtask

  task automatic wait_sealed(input int r, input int limit);
    int waited;
    waited = 0;
    while (row_seal_edge[r] == FAR || edge_count < row_seal_edge[r] + 1) begin
      @(step_done);
      waited++;
      if (waited > limit) fail($sformatf("row %0d not sealed in %0d cycles", r, limit));
    end
  endtask

  // Wait for the step in which producer k opens a row; its page need reaches the ring three edges later
  task automatic wait_open(input int k, input int limit);
    int waited;
    waited = 0;
    do begin
      @(step_done);
      waited++;
      if (waited > limit) fail($sformatf("producer %0d opened no row in %0d cycles", k, limit));
    end while (producer_open_step[k] != edge_count);
  endtask

  // Wait until the ring's tail has passed the page before this one
  task automatic wait_tail(input int page, input int since, input int limit);
    int waited;
    waited = 0;
    while (page_granted_at[(page + 63) % 64] < since) begin
      @(step_done);
      waited++;
      if (waited > limit) fail($sformatf("tail did not reach page %0d in %0d cycles", page, limit));
    end
  endtask

  // Acquire a row and return its slot, or NONE on a miss
  task automatic acquire(input int p, input int r, output int slot);
    int id;
    id = send(p, int'(OP_ACQUIRE), row_tag_value[r], $urandom_range(63), $urandom_range(31), 1'b0);
    wait_port(p, 2000);
    slot = (request_kind[id] == int'(KIND_HIT)) ? request_result_slot[id] : NONE;
  endtask

  // Stall port p's acquire of row r in stage 3 without a response credit, and let its read of the
  // slot reach the head of the queue only then
  task automatic read_behind_stalled_acquire(input int p, input int r, input int slot, input int tile);
    int id;
    int stalled;
    port_credit_delay[p] = -1;
    for (int i = 0; i < RSP_DEPTH; i++) begin
      id = send(p, 3, 0, 0, 0, 1'b0);
    end
    stalled = send(p, int'(OP_ACQUIRE), row_tag_value[r], 0, 0, 1'b0);
    cycles(16);
    id = send(p, int'(OP_READ), 0, slot, tile, 1'b0);
    cycles(16);
    if (port_outstanding[p] != RSP_DEPTH || request_pop[stalled] == FAR || request_answers[stalled] != 0
        || request_enqueue[id] == FAR || request_pop[id] != FAR) begin
      fail($sformatf("port %0d's acquire did not wait for a credit with its read queued behind it", p));
    end
    $display("  port %0d acquire waits for a credit from edge %0d, its read queued at edge %0d",
             p, request_pop[stalled], request_enqueue[id]);
    port_credit_delay[p] = 1;
    foreach (port_credit_at[p][i]) port_credit_at[p][i] = edge_count + i;
  endtask

  // Drive rst_n low from the next edge; outputs go quiet two edges later
  task automatic reset_directory(input int low_cycles);
    int release_edge;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_edge = edge_count + 1;
    cycles(low_cycles);
    clear_models();
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    reset_edge = FAR;
    while (!alive) begin
      @(step_done);
      if (edge_count > release_edge + 3) fail("alive did not rise three edges after reset");
    end
    if (edge_count != release_edge + 3) fail("alive rose early");
    in_reset = 1'b0;
  endtask

  task automatic start_producers(input int gap);
    for (int k = 0; k < 4; k++) begin
      producer_enabled[k] = 1'b1;
      producer_pause[k] = 1'b0;
      producer_no_start[k] = 1'b0;
      producer_no_link[k] = 1'b0;
      producer_no_request[k] = 1'b0;
      producer_hold_fields[k] = 1'b0;
      producer_stop_tile[k] = NONE;
      producer_stop_beat[k] = NONE;
      producer_gap[k] = gap;
      producer_store_delay[k] = 8;
      producer_drain_delay[k] = 30;
    end
  endtask


  // ---------------------------------------------------------------- scenarios
  int sealed_rows [$];

  // Remember rows as they seal, for the port agents
  always @(step_done) begin
    for (int r = 0; r < row_total; r++) begin
      if (row_seal_edge[r] == edge_count) sealed_rows.push_back(r);
    end
    while (sealed_rows.size() > 24) void'(sealed_rows.pop_front());
  end

  // Keep a producer busy with rows of one length pattern; a count of 0 feeds until feeding drops
  bit feeding = 1'b1;

  task automatic feed_producer(input int k, input int lengths, input int count);
    int left;
    left = count;
    while ((count == 0 && feeding) || left > 0) begin
      while (producer_queue[k].size() > 1) @(step_done);
      if (count == 0 && !feeding) break;
      producer_queue[k].push_back(new_row(k, lengths));
      left--;
    end
  endtask

  // Poll acquires of a row until one hits, then release every hit
  task automatic poll_until_hit(input int p, input int r, input int limit, output int slot);
    int id;
    int waited;
    int found;
    int sent [$];
    slot = NONE;
    waited = 0;
    found = 0;
    while (slot == NONE) begin
      if (port_send[p].size() == 0) begin
        sent.push_back(send(p, int'(OP_ACQUIRE), row_tag_value[r], 0, 0, 1'b0));
      end
      @(step_done);
      foreach (sent[i]) begin
        if (request_kind[sent[i]] == int'(KIND_HIT) && request_answers[sent[i]] > 0) slot = request_result_slot[sent[i]];
      end
      waited++;
      if (waited > limit) fail($sformatf("row %0d never hit", r));
    end
    wait_port(p, 200);
    foreach (sent[i]) begin
      if (request_kind[sent[i]] == int'(KIND_HIT)) id = send(p, int'(OP_RELEASE), 0, slot, 0, 1'b0);
    end
    wait_port(p, 200);
  endtask

  // Acquire, read some tiles, release; junk requests now and then
  task automatic port_agent(input int p, input int until_edge, input int hold);
    int r;
    int slot;
    int id;
    int reads;
    while (edge_count < until_edge) begin
      if (sealed_rows.size() > 0) begin
        r = sealed_rows[$urandom_range(sealed_rows.size() - 1)];
        acquire(p, r, slot);
        if (slot != NONE) begin
          reads = $urandom_range(6);
          for (int i = 0; i < reads; i++) begin
            id = send(p, int'(OP_READ), 0, slot, $urandom_range(31), 1'b0);
          end
          if ($urandom_range(3) == 0) id = send(p, int'(OP_ACQUIRE), row_tag_value[r], 0, 0, 1'b0);
          cycles($urandom_range(hold));
          wait_port(p, 4000);
          while (row_refs[r][p] > 0) begin
            id = send(p, int'(OP_RELEASE), 0, slot, 0, 1'b0);
            wait_port(p, 4000);
          end
          if ($urandom_range(4) == 0) id = send(p, int'(OP_RELEASE), 0, slot, 0, 1'b0);
          if ($urandom_range(4) == 0) id = send(p, int'(OP_READ), 0, slot, $urandom_range(31), 1'b0);
        end
      end
      if ($urandom_range(9) == 0) id = send(p, 3, 0, 0, 0, 1'b0);
      if ($urandom_range(9) == 0) id = send(p, int'(OP_READ), 0, $urandom_range(63), $urandom_range(31), 1'b0);
      wait_port(p, 4000);
      cycles($urandom_range(8));
    end
  endtask

  // Answers, counts and timing with one port at a time
  task automatic test_basic();
    int rows [4];
    int a;
    int b;
    int slots [4];
    int slot_a;
    int slot_b;
    int id;

    // Seal timing: row_stored late on producer 0, header half writes queued on the others
    $display("phase: seal after row_stored and both header halves");
    start_producers(0);
    producer_store_delay[0] = 60;
    producer_store_delay[1] = 1;
    producer_store_delay[2] = 1;
    producer_store_delay[3] = 1;
    for (int k = 0; k < 4; k++) begin
      rows[k] = new_row(k, 0);
    end
    while (!(producer_spare_valid[0] && producer_spare_valid[1] && producer_spare_valid[2] && producer_spare_valid[3])) begin
      @(step_done);
    end
    for (int k = 0; k < 4; k++) begin
      producer_queue[k].push_back(rows[k]);
    end
    fork
      poll_until_hit(0, rows[0], 400, slots[0]);
      poll_until_hit(1, rows[1], 400, slots[1]);
      poll_until_hit(2, rows[2], 400, slots[2]);
      poll_until_hit(3, rows[3], 400, slots[3]);
    join
    for (int k = 0; k < 4; k++) begin
      if (row_seal_edge[rows[k]] - row_close_edge[rows[k]] < (k == 0 ? 40 : 2)) fail("seal model out of range");
    end
    $display("  seal edges after the last tile: %0d %0d %0d %0d", row_seal_edge[rows[0]] - row_close_edge[rows[0]],
             row_seal_edge[rows[1]] - row_close_edge[rows[1]], row_seal_edge[rows[2]] - row_close_edge[rows[2]],
             row_seal_edge[rows[3]] - row_close_edge[rows[3]]);

    // Long rows with page crossings
    $display("phase: multi-page rows");
    for (int k = 0; k < 4; k++) begin
      producer_store_delay[k] = 8;
    end
    a = new_row(0, 3);
    b = new_row(1, 1);
    producer_queue[0].push_back(a);
    producer_queue[1].push_back(b);
    wait_rows(3000);
    wait_sealed(a, 200);
    wait_sealed(b, 200);
    cycles(10);

    // Every tile, back to back, one port alone
    $display("phase: reads of every tile");
    acquire(0, a, slot_a);
    acquire(3, b, slot_b);
    if (slot_a == NONE || slot_b == NONE) fail("sealed rows missed");
    for (int t = 0; t < 32; t++) begin
      id = send(0, int'(OP_READ), 0, slot_a, t, 1'b1);
    end
    wait_port(0, 1000);
    for (int t = 0; t < 32; t++) begin
      id = send(3, int'(OP_READ), 0, slot_b, t, 1'b1);
    end
    wait_port(3, 1000);

    // One-segment reads issue one a cycle, in the same half and across halves
    $display("phase: back-to-back short reads");
    for (int i = 0; i < 6; i++) begin
      id = send(0, int'(OP_READ), 0, slot_a, 0, 1'b1);
    end
    wait_port(0, 200);
    for (int i = 0; i < 8; i++) begin
      id = send(0, int'(OP_READ), 0, slot_a, (i % 2 == 0) ? 3 : 18, 1'b1);
    end
    wait_port(0, 200);

    // Misses, releases and saturation
    $display("phase: references");
    id = send(2, int'(OP_READ), 0, slot_a, 4, 1'b1);
    id = send(2, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
    id = send(2, 3, 0, 0, 0, 1'b1);
    id = send(2, int'(OP_ACQUIRE), 16'hfffe, 0, 0, 1'b1);
    wait_port(2, 200);
    for (int i = 0; i < 16; i++) begin
      id = send(2, int'(OP_ACQUIRE), row_tag_value[a], 0, 0, 1'b1);
    end
    id = send(2, int'(OP_READ), 0, slot_a, 7, 1'b1);
    for (int i = 0; i < 16; i++) begin
      id = send(2, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
    end
    id = send(2, int'(OP_READ), 0, slot_a, 7, 1'b1);
    wait_port(2, 400);
    if (saturations != 1) fail("acquire at 15 did not miss once");

    // Release and read of one slot, in request order
    $display("phase: request order");
    id = send(1, int'(OP_ACQUIRE), row_tag_value[a], 0, 0, 1'b1);
    id = send(1, int'(OP_READ), 0, slot_a, 2, 1'b1);
    id = send(1, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
    id = send(1, int'(OP_READ), 0, slot_a, 2, 1'b1);
    id = send(1, int'(OP_ACQUIRE), row_tag_value[a], 0, 0, 1'b1);
    id = send(1, int'(OP_READ), 0, slot_a, 17, 1'b1);
    id = send(1, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
    id = send(1, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
    id = send(1, 3, 0, 0, 0, 1'b1);
    wait_port(1, 400);

    // Another port's release leaves this port's reference
    id = send(0, int'(OP_READ), 0, slot_a, 12, 1'b1);
    id = send(0, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
    id = send(0, int'(OP_READ), 0, slot_a, 12, 1'b1);
    id = send(3, int'(OP_READ), 0, slot_b, 31, 1'b1);
    wait_ports(400);

    // Every producer stops in the middle of a row, holding the fields of its last tile: tile 15
    // after the low half, then tile 31 of the previous row right after the next row_open. No
    // header write is due, so reads on both header macros keep their exact timing.
    $display("phase: header fields held between tile pulses");
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 4; k++) begin
        producer_hold_fields[k] = 1'b1;
        producer_stop_tile[k] = (half == 0) ? 16 : 0;
        producer_stop_beat[k] = (half == 0) ? 0 : 1;
        rows[k] = new_row(k, 4);
        producer_queue[k].push_back(rows[k]);
      end
      for (int k = 0; k < 4; k++) begin
        while (producer_row[k] != rows[k] || producer_tile[k] != producer_stop_tile[k]
               || producer_beat[k] != producer_stop_beat[k]) begin
          @(step_done);
          if (edge_count > MAX_EDGES - 100) fail($sformatf("producer %0d never reached its stop", k));
        end
      end
      cycles(UP + 8);
      for (int p = 0; p < 4; p++) begin
        acquire(p, a, slot_a);
        for (int i = 0; i < 8; i++) begin
          id = send(p, int'(OP_READ), 0, slot_a, (i % 2 == 0) ? 3 : 18, 1'b1);
        end
        id = send(p, int'(OP_RELEASE), 0, slot_a, 0, 1'b1);
        wait_port(p, 200);
      end
      for (int k = 0; k < 4; k++) begin
        producer_stop_tile[k] = NONE;
        producer_stop_beat[k] = NONE;
      end
      wait_rows(400);
    end
    for (int k = 0; k < 4; k++) begin
      producer_hold_fields[k] = 1'b0;
      wait_sealed(rows[k], 200);
    end
  endtask

  // write_due, bank conflicts and response credits
  task automatic test_contention();
    int a;
    int b;
    int c;
    int slot_c;
    int first_id;
    int slot_a;
    int slot_b;
    int id;
    int enqueue;
    int macro_wait;
    int bank;
    int held;
    int tile;
    int winner;
    int loser;
    int trial;

    start_producers(0);
    a = new_row(0, 1);
    b = new_row(1, 3);
    c = new_row(2, 0);
    producer_queue[0].push_back(a);
    producer_queue[1].push_back(b);
    producer_queue[2].push_back(c);
    wait_rows(3000);
    wait_sealed(a, 200);
    wait_sealed(b, 200);
    wait_sealed(c, 200);
    for (int p = 0; p < 4; p++) begin
      acquire(p, a, slot_a);
    end
    acquire(0, b, slot_b);

    // Empty one read slot with write_due, then check the command timing
    $display("phase: write_due");
    wait_port(0, 200);
    macro_wait = !buffer_holds(0, slot_a, 0);
    due_mode = 2;
    id = send(0, int'(OP_READ), 0, slot_a, 5, 1'b0);
    while (request_enqueue[id] == FAR) @(step_done);
    enqueue = request_enqueue[id] + macro_wait;
    while (edge_count < enqueue + 3) @(step_done);
    bank = segment_address(a, 5, 3) % 4;
    due_next[bank] = 1'b1;
    wait_port(0, 200);
    if (command_edge[0].size() != 12) fail("write_due read lost a segment");
    for (int i = 0; i < 12; i++) begin
      if (command_edge[0][i] != enqueue + 2 + i + (i >= 3)) begin
        fail($sformatf("segment %0d command at edge %0d, expected %0d", i, command_edge[0][i], enqueue + 2 + i + (i >= 3)));
      end
    end
    due_blocks++;

    // Two ports start in one bank in the same cycle
    $display("phase: bank conflicts");
    id = send(0, int'(OP_READ), 0, slot_a, 9, 1'b0);
    id = send(1, int'(OP_READ), 0, slot_a, 9, 1'b0);
    id = send(2, int'(OP_READ), 0, slot_a, 9, 1'b0);
    id = send(3, int'(OP_READ), 0, slot_a, 9, 1'b0);
    wait_ports(400);

    // Round robin under steady contention: two ports in lockstep finish within a cycle or two
    // of each other, on one bank and on one header macro
    $display("phase: round robin");
    acquire(1, b, slot_a);
    acquire(0, c, slot_c);
    acquire(1, c, slot_c);
    acquire(1, a, slot_a);
    id = send(0, int'(OP_READ), 0, slot_b, 0, 1'b0);
    id = send(1, int'(OP_READ), 0, slot_b, 0, 1'b0);
    wait_ports(200);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        first_id = send(0, int'(OP_READ), 0, round == 0 ? slot_b : (i % 2 == 0 ? slot_b : slot_c),
                        round == 0 ? 0 : (i % 2 == 0 ? 18 + 3 * (i / 2) : 17 + 2 * (i / 2)), 1'b0);
        id = send(1, int'(OP_READ), 0, round == 0 ? slot_b : (i % 2 == 0 ? slot_b : slot_c),
                  round == 0 ? 0 : (i % 2 == 0 ? 18 + 3 * (i / 2) : 17 + 2 * (i / 2)), 1'b0);
      end
      wait_ports(200);
      if (trace) $display("  trace: round %0d last answers %0d %0d", round, request_last_edge[first_id], request_last_edge[id]);
      if (request_last_edge[first_id] - request_last_edge[id] > 2 || request_last_edge[id] - request_last_edge[first_id] > 2) begin
        fail($sformatf("round %0d: one port starved, last answers at %0d and %0d", round,
                       request_last_edge[first_id], request_last_edge[id]));
      end
    end

    // A stalled response port stops at RSP_DEPTH answers, then resumes
    $display("phase: response credits");
    port_credit_delay[2] = -1;
    id = send(2, int'(OP_READ), 0, slot_a, 1, 1'b0);
    id = send(2, int'(OP_READ), 0, slot_a, 2, 1'b0);
    cycles(40);
    if (port_outstanding[2] != RSP_DEPTH) fail($sformatf("stalled port holds %0d answers", port_outstanding[2]));
    held = request_answers[id] + request_answers[id - 1];
    port_credit_delay[2] = 2;
    foreach (port_credit_at[2][i]) port_credit_at[2][i] = edge_count + i;
    wait_port(2, 400);
    if (held != RSP_DEPTH) fail("answers went out without credits");

    // Random write_due, four ports streaming, producers writing
    $display("phase: streaming with random write_due");
    due_mode = 1;
    fork
      feed_producer(2, 2, 3);
      feed_producer(3, 0, 6);
    join_none
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 8; t++) begin
          id = send(p, int'(OP_READ), 0, slot_a, $urandom_range(31), 1'b0);
        end
      end
      id = send(0, int'(OP_READ), 0, slot_b, $urandom_range(31), 1'b0);
      wait_ports(2000);
    end
    due_mode = 0;
    wait_rows(4000);

    // Two ports want one bank in the same cycle, for every pair of ports, every bank and every
    // port that used the bank last. Both reads take their entry from the half header buffer, so
    // both want the bank at once; the port after the last user in turn goes first and the other
    // waits exactly one cycle.
    $display("phase: pairs of ports on each bank");
    acquire(2, c, slot_c);
    acquire(3, c, slot_c);
    for (int p = 0; p < 4; p++) begin
      id = send(p, int'(OP_READ), 0, slot_c, 0, 1'b0);
    end
    wait_ports(200);
    for (bank = 0; bank < 4; bank++) begin
      tile = NONE;
      for (int t = 15; t >= 0; t--) begin
        if (segment_address(c, t, 0) % 4 == bank) tile = t;
      end
      for (int last = 0; last < 4; last++) begin
        for (int p = 0; p < 4; p++) begin
          for (int q = p + 1; q < 4; q++) begin
            id = send(last, int'(OP_READ), 0, slot_c, tile, 1'b1);
            wait_port(last, 100);
            first_id = send(p, int'(OP_READ), 0, slot_c, tile, 1'b0);
            id = send(q, int'(OP_READ), 0, slot_c, tile, 1'b0);
            wait_port(p, 100);
            wait_port(q, 100);
            winner = ((p - last + 3) % 4 < (q - last + 3) % 4) ? first_id : id;
            loser = (winner == id) ? first_id : id;
            enqueue = request_enqueue[id];
            if (request_enqueue[first_id] != enqueue || request_first_edge[winner] != enqueue + 6
                || request_first_edge[loser] != enqueue + 7) begin
              fail($sformatf("bank %0d after port %0d: ports %0d and %0d answered at edges %0d and %0d, enqueued at %0d",
                             bank, last, p, q, request_first_edge[first_id], request_first_edge[id], enqueue));
            end
          end
        end
      end
      $display("  bank %0d: six pairs after each last user, tile %0d", bank, tile);
    end

    // The same on each header macro, for the three pairs beside the last reader: both reads miss
    // the buffer, which holds the other half, and want the macro at once. The port after the last
    // reader in turn reads the macro first, and the other answers exactly one cycle later. The
    // pair waits zero to three idle cycles after the last read, so that the turn is seen to hold.
    $display("phase: pairs of ports on each header macro");
    trial = 0;
    for (int half = 0; half < 2; half++) begin
      for (int last = 0; last < 4; last++) begin
        for (int p = 0; p < 4; p++) begin
          for (int q = p + 1; q < 4; q++) begin
            if (p == last || q == last) continue;
            id = send(last, int'(OP_READ), 0, slot_c, 16 * (1 - half), 1'b0);
            id = send(p, int'(OP_READ), 0, slot_c, 16 * (1 - half), 1'b0);
            id = send(q, int'(OP_READ), 0, slot_c, 16 * (1 - half), 1'b0);
            wait_ports(100);
            id = send(last, int'(OP_READ), 0, slot_c, 16 * half + 1, 1'b1);
            wait_port(last, 100);
            cycles(trial % 4);
            trial++;
            first_id = send(p, int'(OP_READ), 0, slot_c, 16 * half + 2, 1'b0);
            id = send(q, int'(OP_READ), 0, slot_c, 16 * half + 2, 1'b0);
            wait_port(p, 100);
            wait_port(q, 100);
            winner = ((p - last + 3) % 4 < (q - last + 3) % 4) ? first_id : id;
            loser = (winner == id) ? first_id : id;
            enqueue = request_enqueue[id];
            if (request_enqueue[first_id] != enqueue || request_first_edge[winner] != enqueue + 7
                || request_first_edge[loser] != enqueue + 8) begin
              fail($sformatf("header macro %0d after port %0d: ports %0d and %0d answered at edges %0d and %0d, enqueued at %0d",
                             half, last, p, q, request_first_edge[first_id], request_first_edge[id], enqueue));
            end
          end
        end
      end
      $display("  header macro %0d: three pairs after each last reader", half);
    end
  endtask

  // A producer is idle once its rows are done and it holds a spare or has given its spare back
  function automatic bit producer_idle(input int k);
    return producer_row[k] == NONE && producer_finished[k] == NONE
           && (producer_spare_valid[k] || producer_returned[k]);
  endfunction

  // Let only producer 0 ask for pages: the others finish their rows and idle
  task automatic quiet_producers();
    for (int k = 1; k < 4; k++) begin
      producer_no_start[k] = 1'b1;
    end
    for (int k = 1; k < 4; k++) begin
      while (!producer_idle(k)) begin
        @(step_done);
        if (edge_count > MAX_EDGES - 100) fail("producers never went idle");
      end
    end
  endtask

  // Producer k writes a one-page row if it holds no spare, then idles, paused, with a spare
  task automatic take_spare(input int k);
    int waited;
    if (!producer_spare_valid[k]) begin
      producer_queue[k].push_back(new_row(k, 0));
      producer_pause[k] = 1'b0;
    end
    waited = 0;
    while (!(producer_idle(k) && producer_spare_valid[k] && producer_queue[k].size() == 0)) begin
      @(step_done);
      waited++;
      if (waited > 4000) fail($sformatf("producer %0d never idled with a spare", k));
    end
    producer_pause[k] = 1'b1;
  endtask

  // Port p acquires every sealed row that the ring has not yet marked. Eight cycles after the
  // mark it acquires the row again, which must miss, and releases it. A producer still waits for
  // the row's page, so the page must come back within RELEASE_LIMIT edges of the edge at which
  // the release lowers the count, four edges before its answer.
  localparam int RELEASE_LIMIT = 8;

  task automatic hold_across_marks(input int p, output int held, output logic [63:0] slots, output int slowest);
    int rows [$];
    int acquires [$];
    int releases [$];
    int released [$];
    int seconds [$];
    int r;
    int id;
    int start;
    int delay;
    held = 0;
    slots = '0;
    slowest = 0;
    start = edge_count;

    // Acquire every sealed row not yet marked
    for (r = 0; r < row_total; r++) begin
      if (row_state[r] == ROW_STORED && row_seal_edge[r] <= edge_count && row_gone_edge[r] == FAR
          && row_mark_edge[r] == FAR) begin
        rows.push_back(r);
        acquires.push_back(send(p, int'(OP_ACQUIRE), row_tag_value[r], 0, 0, 1'b0));
      end
    end

    // Acquire again and release eight cycles after each mark
    while (rows.size() > 0) begin
      @(step_done);
      if (edge_count > start + 20000) fail($sformatf("%0d held rows never marked", rows.size()));
      for (int i = rows.size() - 1; i >= 0; i--) begin
        r = rows[i];
        if (request_answers[acquires[i]] > 0 && row_marked_edge[r] != FAR && edge_count >= row_marked_edge[r] + 8) begin
          if (request_kind[acquires[i]] == int'(KIND_HIT)) begin
            seconds.push_back(send(p, int'(OP_ACQUIRE), row_tag_value[r], 0, 0, 1'b0));
            id = send(p, int'(OP_RELEASE), 0, request_result_slot[acquires[i]], 0, 1'b0);
            released.push_back(r);
            releases.push_back(id);
            slots[request_result_slot[acquires[i]]] = 1'b1;
            held++;
          end
          rows.delete(i);
          acquires.delete(i);
        end
      end
    end
    wait_port(p, 2000);
    foreach (seconds[i]) begin
      if (request_kind[seconds[i]] != int'(KIND_MISS)) fail($sformatf("acquire of marked row %0d did not miss", released[i]));
    end

    // Wait for the last eviction, then time every one from its release
    if (held == 0) fail("no row held across its mark");
    while (row_gone_edge[released[released.size() - 1]] == FAR) begin
      @(step_done);
      if (edge_count > start + 24000) fail("last released row never evicted");
    end
    foreach (released[i]) begin
      delay = row_gone_edge[released[i]] - (request_first_edge[releases[i]] - 4);
      if (delay > slowest) slowest = delay;
      if (delay > RELEASE_LIMIT) fail($sformatf("row %0d evicted %0d edges after its release", released[i], delay));
    end
  endtask

  // Fill the ring and let it evict, wait and revoke
  task automatic test_ring();
    int first;
    int second;
    int slot_first;
    int slot_second;
    int prober;
    bit first_checked;
    bit second_checked;
    bit third_checked;
    int slot;
    int id;
    int held_row;
    int held_slot;
    int grants_before;
    int wait_run;
    int spare_page;
    int target;
    int race_hits;
    int race_misses;
    int since;
    int kept_before;
    int returned_before;
    int held_count;
    int slowest;
    logic [63:0] slots_held;

    start_producers(0);

    // Ports 0, 1 and 3 keep the first row's low half in their buffers, port 2
    // the second row's
    first = new_row(0, 4);
    second = new_row(0, 4);
    producer_queue[0].push_back(first);
    producer_queue[0].push_back(second);
    wait_rows(400);
    wait_sealed(first, 100);
    wait_sealed(second, 100);
    acquire(0, first, slot_first);
    acquire(1, first, slot);
    acquire(3, first, slot);
    acquire(2, second, slot_second);
    id = send(0, int'(OP_READ), 0, slot_first, 4, 1'b1);
    id = send(0, int'(OP_RELEASE), 0, slot_first, 0, 1'b1);
    id = send(1, int'(OP_READ), 0, slot_first, 6, 1'b0);
    id = send(1, int'(OP_RELEASE), 0, slot_first, 0, 1'b0);
    id = send(3, int'(OP_READ), 0, slot_first, 5, 1'b0);
    id = send(3, int'(OP_RELEASE), 0, slot_first, 0, 1'b0);
    id = send(2, int'(OP_READ), 0, slot_second, 7, 1'b0);
    id = send(2, int'(OP_RELEASE), 0, slot_second, 0, 1'b0);
    wait_ports(100);

    // Hold an old row so that the ring fills and waits
    $display("phase: ring full behind a held row");
    held_row = new_row(1, 0);
    producer_queue[1].push_back(held_row);
    wait_rows(400);
    wait_sealed(held_row, 100);
    acquire(2, held_row, held_slot);
    if (held_slot == NONE) fail("held row missed");
    fork
      feed_producer(0, 0, 0);
      feed_producer(1, 0, 0);
      feed_producer(2, 0, 0);
    join_none
    while (row_gone_edge[first] == FAR) @(step_done);
    $display("  first row evicted at edge %0d", row_gone_edge[first]);
    wait_run = 0;
    while (wait_run < 40) begin
      @(step_done);
      wait_run = page_wait ? wait_run + 1 : 0;
      if (edge_count > 20000) fail("ring never waited behind the held row");
    end
    grants_before = grant_count;
    cycles(60);
    if (!page_wait || grant_count != grants_before) fail("pages granted while the tail row is held");

    // The held row is marked: a new acquire misses, and the holder still reads it
    if (row_marked_edge[held_row] == FAR) fail("the ring waited behind the held row, which the bench never saw marked");
    acquire(0, held_row, slot);
    if (slot != NONE) fail("acquire of the marked tail row hit");
    id = send(2, int'(OP_READ), 0, held_slot, 3, 1'b0);
    wait_port(2, 100);
    if (request_kind[id] != int'(KIND_SEGMENT)) fail("read of the marked row by its holder missed");
    $display("  held row marked at edge %0d; acquire missed, holder's read answered", row_marked_edge[held_row]);
    id = send(2, int'(OP_RELEASE), 0, held_slot, 0, 1'b1);
    wait_port(2, 100);
    wait_run = edge_count - 4;
    while (row_gone_edge[held_row] == FAR) @(step_done);
    $display("  held row's page granted again %0d edges after its release", row_gone_edge[held_row] - wait_run);

    // A new row in the first row's slot: port 0 reads after its acquire has answered, port 1
    // right behind its acquire, and port 3 behind an acquire that waits for a credit; none may
    // use the old half in its buffer. Port 2 finds the new row. Then port 2 reads right behind its
    // acquire of a new row in the second row's slot, which port 1 finds. When the first row's
    // slot is reused again, ports 0 and 3 swap their parts.
    $display("phase: header buffer after slot reuse");
    first_checked = 1'b0;
    second_checked = 1'b0;
    third_checked = 1'b0;
    while (!(first_checked && second_checked && third_checked)) begin
      if (sealed_rows.size() > 0) begin
        target = sealed_rows[sealed_rows.size() - 1];
        prober = first_checked ? 1 : 2;
        if (row_slot_seen[target] == NONE && row_gone_edge[target] == FAR) begin
          acquire(prober, target, slot);
          if (slot != NONE) begin
            id = send(prober, int'(OP_RELEASE), 0, slot, 0, 1'b0);
            wait_port(prober, 100);
            if (slot == slot_first && !first_checked) begin
              id = send(0, int'(OP_ACQUIRE), row_tag_value[target], 0, 0, 1'b0);
              id = send(1, int'(OP_ACQUIRE), row_tag_value[target], 0, 0, 1'b0);
              id = send(1, int'(OP_READ), 0, slot, 6, 1'b0);

              read_behind_stalled_acquire(3, target, slot, 5);
              wait_port(0, 100);
              id = send(0, int'(OP_READ), 0, slot, 4, 1'b0);
              id = send(0, int'(OP_RELEASE), 0, slot, 0, 1'b0);
              id = send(1, int'(OP_RELEASE), 0, slot, 0, 1'b0);
              id = send(3, int'(OP_RELEASE), 0, slot, 0, 1'b0);
              wait_ports(100);
              first_checked = 1'b1;
              $display("  slot %0d reused at edge %0d, read by ports 0, 1 and 3", slot, edge_count);
            end else if (slot == slot_first && second_checked && !third_checked) begin
              id = send(3, int'(OP_ACQUIRE), row_tag_value[target], 0, 0, 1'b0);
              read_behind_stalled_acquire(0, target, slot, 4);
              wait_port(3, 100);
              id = send(3, int'(OP_READ), 0, slot, 5, 1'b0);
              id = send(0, int'(OP_RELEASE), 0, slot, 0, 1'b0);
              id = send(3, int'(OP_RELEASE), 0, slot, 0, 1'b0);
              wait_ports(100);
              third_checked = 1'b1;
              $display("  slot %0d reused again at edge %0d, read by ports 0 and 3", slot, edge_count);
            end else if (slot == slot_second && !second_checked) begin
              // Port 2's own acquire would have emptied its buffer
              if (prober != 2) begin
                id = send(2, int'(OP_ACQUIRE), row_tag_value[target], 0, 0, 1'b0);
                id = send(2, int'(OP_READ), 0, slot, 7, 1'b0);
                id = send(2, int'(OP_RELEASE), 0, slot, 0, 1'b0);
                wait_ports(100);
                $display("  slot %0d reused at edge %0d, read by port 2", slot, edge_count);
              end else begin
                $display("  slot %0d reused at edge %0d and found by port 2 itself; its check is skipped", slot, edge_count);
              end
              second_checked = 1'b1;
            end
          end
        end
      end
      @(step_done);
      if (edge_count > 60000) fail("no row reused the first and second rows' slots, or the first row's slot twice");
    end

    // Producer 3 writes a row and idles with the spare that it took after the row_open. The spare
    // falls behind the head and is revoked, and the page comes back once the tail has passed it.
    $display("phase: revoke of an unused spare");
    take_spare(3);
    spare_page = producer_spare[3];
    since = edge_count;
    while (!producer_returned[3]) begin
      @(step_done);
      if (edge_count > since + 4000) fail("unused spare never revoked");
    end
    $display("  page %0d revoked at edge %0d with the head at page %0d", spare_page, producer_revoke_edge[3],
             expected_head);
    grants_before = page_grants[spare_page];
    while (page_grants[spare_page] == grants_before) begin
      @(step_done);
      if (edge_count > since + 8000) fail($sformatf("returned page %0d never granted again", spare_page));
    end
    $display("  page %0d granted again at edge %0d", spare_page, page_granted_at[spare_page]);

    // Only producer 0 asks for pages. Producer 3 opens a row one or two cycles after the grant that
    // leaves its spare more than SPARE_AGE pages behind the head, so that the stale revoke crosses
    // the row_open or arrives just before it.
    $display("phase: revoke crossing row_open");
    quiet_producers();
    producer_no_start[3] = 1'b0;
    kept_before = revokes_kept;
    returned_before = revokes_returned;
    for (int attempt = 0; attempt < 3; attempt++) begin
      take_spare(3);
      spare_page = producer_spare[3];
      since = producer_grant_edge[3];
      producer_queue[3].push_back(new_row(3, 0));
      while (page_granted_at[(spare_page + SPARE_AGE) % 64] < since) begin
        @(step_done);
        if (edge_count > since + 4000) fail($sformatf("head never passed page %0d", (spare_page + SPARE_AGE) % 64));
      end
      cycles(attempt % 2);
      producer_pause[3] = 1'b0;
      while (producer_queue[3].size() > 0 || producer_row[3] != NONE) begin
        @(step_done);
        if (edge_count > since + 8000) fail("producer 3's row never written");
      end
      $display("  spare page %0d, row_open %0d cycles after the grant of page %0d: %0d kept, %0d returned", spare_page,
               1 + attempt % 2, (spare_page + SPARE_AGE) % 64, revokes_kept - kept_before, revokes_returned - returned_before);
    end
    if (revokes_kept == kept_before || revokes_returned == returned_before) begin
      fail("stale revoke against row_open not exercised both ways");
    end

    // Acquire of the tail row in the cycles around its mark for eviction
    $display("phase: acquire against eviction");
    race_hits = 0;
    race_misses = 0;
    for (int attempt = 0; attempt < 9; attempt++) begin
      wait_open(0, 200);
      target = page_row[expected_head];
      if (target == NONE || row_state[target] != ROW_STORED || row_gone_edge[target] != FAR
          || row_seal_edge[target] > edge_count || total_refs(target) != 0) begin
        continue;
      end
      cycles(attempt % 3);
      acquire(1, target, slot);
      if (slot != NONE) begin
        race_hits++;
        id = send(1, int'(OP_RELEASE), 0, slot, 0, 1'b0);
        wait_port(1, 100);
      end else begin
        race_misses++;
      end
    end
    $display("  acquires at eviction: %0d hit, %0d missed", race_hits, race_misses);
    if (race_hits == 0 || race_misses == 0) fail("acquire against eviction not exercised both ways");

    // Port 2 holds a reference on every sealed row in the ring until eight cycles after the ring
    // marks it, which covers the slots of a whole lap. An acquire after the mark misses, the
    // ring waits for the release, and the eviction follows the release.
    $display("phase: rows held across their marks");
    hold_across_marks(2, held_count, slots_held, slowest);
    $display("  %0d rows held across their marks, in %0d slots; pages back at most %0d edges after a release",
             held_count, $countones(slots_held), slowest);
    if (held_count < 48) fail("too few rows held across their marks");

    for (int k = 1; k < 4; k++) begin
      producer_pause[k] = 1'b0;
      producer_no_start[k] = 1'b0;
    end
    feeding = 1'b0;
    wait_rows(20000);
  endtask

  // A slow row whose producer is still short of the point under test when the
  // other producers bring the tail to it is cancelled early, so let it drain
  // and start another.
  task automatic restart_slow_row(input int slow, inout int retries);
    $display("  row %0d cancelled early at edge %0d, starting another", slow, row_cancel_edge[slow]);
    retries++;
    if (retries > 4) fail("slow rows keep being cancelled early");
    while (row_drained_edge[slow] == FAR) @(step_done);
  endtask

  // Cancel an open row at the tail, one just after its last tile, and one crossing a page_link
  task automatic test_cancel();
    int slow;
    int slot;
    int id;
    int first_page;
    int start_edge;
    int closed;
    int in_flight;
    int attempt;
    int retries;
    int cancels_before;

    retries = 0;
    start_producers(0);

    // An odd drain delay for each producer's slow row, and an even one for producer 0's later
    // rows, put cancel_drained on both parities of the cycle
    for (int k = 0; k < 4; k++) begin
      producer_drain_delay[k] = 41;
    end

    // A slow long row of producers 3, 2 and 1 in turn reaches the tail while its producer still
    // writes it and the other producers wrap the ring
    for (int k = 3; k > 0; k--) begin
      $display("phase: cancel of a row being written by producer %0d", k);
      cancels_before = cancels_writing;
      slow = new_row(k, 1);
      producer_queue[k].push_back(slow);
      producer_gap[k] = 80;
      cycles(100);
      feeding = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != k) begin
          fork
            automatic int feeder = j;
            feed_producer(feeder, 0, 0);
          join_none
        end
      end
      while (cancels_writing == cancels_before) begin
        @(step_done);
        if (edge_count > 60000) fail($sformatf("slow row of producer %0d never cancelled", k));
      end
      $display("  row cancelled at edge %0d after %0d pages", row_cancel_edge[slow], row_page_count[slow]);
      while (row_drained_edge[slow] == FAR) @(step_done);
      producer_gap[k] = 0;
      id = send(0, int'(OP_ACQUIRE), row_tag_value[slow], 0, 0, 1'b1);
      wait_port(0, 100);
      feeding = 1'b0;
      wait_rows(20000);
    end
    feeding = 1'b1;

    // The same for producer 0, whose later phases need producer 1 fed all along
    $display("phase: cancel of a row being written by producer 0");
    cancels_before = cancels_writing;
    slow = new_row(0, 1);
    producer_queue[0].push_back(slow);
    producer_gap[0] = 80;
    cycles(100);
    fork
      feed_producer(1, 0, 0);
      feed_producer(2, 0, 30);
      feed_producer(3, 0, 30);
    join_none
    while (cancels_writing == cancels_before) begin
      @(step_done);
      if (edge_count > 60000) fail("slow row never cancelled");
    end
    $display("  row cancelled at edge %0d after %0d pages", row_cancel_edge[slow], row_page_count[slow]);
    while (row_drained_edge[slow] == FAR) @(step_done);
    producer_gap[0] = 0;
    id = send(1, int'(OP_ACQUIRE), row_tag_value[slow], 0, 0, 1'b1);
    wait_port(1, 100);
    while (producer_queue[2].size() > 0 || producer_queue[3].size() > 0) @(step_done);

    // Only producer 1 asks for pages. Producer 0 sends its last beat zero or one cycle after
    // one of producer 1's row_opens, once the tail has reached its row
    $display("phase: cancel against the last tile");
    producer_drain_delay[0] = 40;
    quiet_producers();
    producer_no_start[1] = 1'b0;
    closed = 0;
    attempt = 0;
    while (attempt < 2) begin
      slow = new_row(0, 1);
      producer_queue[0].push_back(slow);
      while (producer_row[0] != slow) @(step_done);
      first_page = row_pages[slow][0];
      start_edge = edge_count;
      while (!(producer_tile[0] == 31 && producer_beat[0] == 11) && row_cancel_edge[slow] == FAR) @(step_done);
      if (row_cancel_edge[slow] != FAR) begin
        restart_slow_row(slow, retries);
        continue;
      end
      // Let the spare taken at the last page_link go stale and come back, so that producer 0 asks
      // for no page and no revoke holds the ring during the race
      producer_pause[0] = 1'b1;
      while (!producer_returned[0]) begin
        @(step_done);
        if (edge_count > start_edge + 8000) fail("producer 0's idle spare never revoked");
      end
      wait_tail(first_page, start_edge, 8000);
      wait_open(1, 200);
      cycles(attempt);
      producer_pause[0] = 1'b0;
      cycles(60);
      if (row_cancel_edge[slow] == FAR) closed++;
      attempt++;
    end
    $display("  last-tile race: %0d closed, %0d cancelled after the last beat", closed, cancels_finished);
    if (cancels_finished == 0 || closed == 0) fail("cancel against the last tile not exercised both ways");

    // Producer 0 stops at its second page crossing; its page_link arrives just before or just after
    // the cancel. The spare taken at the row_open goes stale at the first crossing and comes back,
    // and producer 0 links its second page only six pages before the head reaches the row, so the
    // spare that it holds at the second crossing is still young when the tail examines the row.
    $display("phase: cancel against a page_link");
    in_flight = 0;
    attempt = 0;
    while (attempt < 2) begin
      slow = new_row(0, 1);
      producer_no_link[0] = 1'b1;
      producer_queue[0].push_back(slow);
      while (producer_row[0] != slow) @(step_done);
      first_page = row_pages[slow][0];
      start_edge = edge_count;

      // Give the first spare back, then link the second page six pages before the head wraps
      while (!(producer_offset[0] == 32 && producer_returned[0]) && row_cancel_edge[slow] == FAR) @(step_done);
      if (row_cancel_edge[slow] == FAR) begin
        wait_tail((first_page + 58) % 64, start_edge, 8000);
        producer_no_link[0] = 1'b0;
        while (row_page_count[slow] < 2 && row_cancel_edge[slow] == FAR) @(step_done);
        producer_no_link[0] = 1'b1;
      end

      // Stop at the second crossing with the young spare, and race its page_link with the cancel
      while (!(producer_offset[0] == 32 && producer_spare_valid[0]) && row_cancel_edge[slow] == FAR) @(step_done);
      if (row_cancel_edge[slow] != FAR) begin
        restart_slow_row(slow, retries);
        continue;
      end
      wait_tail(first_page, start_edge, 8000);
      wait_open(1, 200);
      cycles(attempt);
      producer_no_link[0] = 1'b0;
      cycles(60);
      if (row_cancel_edge[slow] == FAR || row_page_count[slow] != 3) fail("row at a page crossing not cancelled with all three pages");
      if (producer_use_edge[0] >= row_cancel_edge[slow]) in_flight++;
      while (row_drained_edge[slow] == FAR) @(step_done);
      attempt++;
    end
    $display("  page_link race: %0d of 2 links after the cancel", in_flight);
    if (in_flight == 0) fail("no page_link arrived after its row's cancel");
    feeding = 1'b0;
    for (int k = 0; k < 4; k++) begin
      producer_pause[k] = 1'b0;
      producer_no_start[k] = 1'b0;
    end
    wait_rows(20000);

    // Rows written after all this still seal and read back. The row starts at most SPARE_AGE
    // pages behind the head, so with no other producer writing it cannot reach the tail.
    slow = new_row(2, 3);
    producer_queue[2].push_back(slow);
    wait_rows(4000);
    if (row_cancel_edge[slow] != FAR) fail("row written alone was cancelled");
    wait_sealed(slow, 200);
    acquire(3, slow, slot);
    for (int t = 0; t < 32; t++) begin
      id = send(3, int'(OP_READ), 0, slot, t, 1'b0);
    end
    wait_port(3, 2000);
  endtask

  // Core reset in the middle of traffic
  task automatic test_reset();
    int rows [$];
    int a;
    int slot;
    int id;

    start_producers(10);
    fork
      feed_producer(0, 2, 4);
      feed_producer(1, 0, 8);
      feed_producer(2, 3, 4);
      feed_producer(3, 0, 8);
      port_agent(0, 2500, 20);
      port_agent(1, 2500, 20);
      port_agent(2, 2500, 20);
    join_none
    cycles(1500);
    for (int r = 0; r < row_total; r++) begin
      rows.push_back(r);
    end
    $display("phase: reset with %0d rows and traffic in flight", row_total);
    disable fork;
    reset_directory(5);
    sealed_rows.delete();

    // The cache is empty: old tags miss, old slots have no reference
    $display("phase: after reset");
    foreach (rows[i]) begin
      if (i < 12) begin
        id = send(i % 4, int'(OP_ACQUIRE), row_tag_value[rows[i]], 0, 0, 1'b0);
        id = send(i % 4, int'(OP_RELEASE), 0, i, 0, 1'b0);
        id = send(i % 4, int'(OP_READ), 0, i, 0, 1'b0);
      end
    end
    wait_ports(400);
    start_producers(0);
    a = new_row(2, 3);
    producer_queue[2].push_back(a);
    wait_rows(2000);
    wait_sealed(a, 200);
    acquire(1, a, slot);
    if (slot == NONE) fail("row written after reset missed");
    for (int t = 0; t < 32; t++) begin
      id = send(1, int'(OP_READ), 0, slot, t, 1'b1);
    end
    wait_port(1, 1000);
  endtask

  // Everything at once
  task automatic test_random();
    start_producers(20);
    due_mode = 1;
    for (int p = 0; p < 4; p++) begin
      port_credit_delay[p] = 1 + $urandom_range(3);
    end
    fork
      feed_producer(0, 2, 60);
      feed_producer(1, 0, 120);
      feed_producer(2, 3, 60);
      feed_producer(3, 2, 60);
      port_agent(0, 12000, 200);
      port_agent(1, 12000, 50);
      port_agent(2, 12000, 400);
      port_agent(3, 12000, 10);
    join_none
    while (edge_count < 12000) begin
      cycles(1000);
      if (edge_count % 3000 < 1000) begin
        producer_pause[3] = !producer_pause[3];
        producer_gap[0] = (producer_gap[0] == 20) ? 85 : 20;
      end
      $display("  edge %0d: rows %0d segments %0d evictions %0d cancels %0d revokes %0d",
               edge_count, row_total, segments, evictions, cancels_writing + cancels_finished,
               revokes_returned + revokes_kept);
    end
    disable fork;
    producer_pause[3] = 1'b0;
    due_mode = 0;
    wait_ports(8000);
  endtask

  // Write rows one at a time on producer k, each polled until it hits, until the ring has
  // granted a number of pages
  task automatic poll_rows(input int k, input int grants);
    int r;
    int slot;
    while (grant_count < grants) begin
      r = new_row(k, 0);
      producer_queue[k].push_back(r);
      poll_until_hit(k, r, 400, slot);
    end
  endtask

  // First lap of the ring with every seal polled, then a row opened in a spare taken before the
  // wrap, so that its first page links to a page of the next lap. Each producer takes the old
  // spare in turn, after a reset, and the store delay moves the seals by a cycle each time. The
  // spare, page 57, is taken before the lap's last seven rows and used as the head wraps. The ring
  // is full by then and grants a page at most every three cycles, so the spare is at most
  // SPARE_AGE pages behind the head when the row_open arrives and is not revoked.
  task automatic test_lap();
    int r;
    int slot;
    int id;
    int base;
    int others [3];
    int first;
    int spare;

    for (int k = 0; k < 4; k++) begin
      if (k > 0) begin
        reset_directory(5);
        sealed_rows.delete();
      end
      base = grant_count;
      first = row_total;
      for (int j = 0; j < 3; j++) begin
        others[j] = (j < k) ? j : j + 1;
      end
      start_producers(0);
      for (int j = 0; j < 4; j++) begin
        producer_store_delay[j] = 8 + k;
      end
      producer_enabled[k] = 1'b0;
      $display("phase: seal of every row on the first lap, producer %0d waiting", k);
      fork
        poll_rows(others[0], base + 48);
        poll_rows(others[1], base + 48);
        poll_rows(others[2], base + 48);
      join
      poll_rows(others[0], base + 57);

      // Take the old spare, then finish the lap
      producer_enabled[k] = 1'b1;
      while (!producer_spare_valid[k]) @(step_done);
      spare = producer_spare[k];
      $display("  producer %0d holds page %0d", k, spare);
      poll_rows(others[0], base + 64);
      slot = 0;
      for (int i = first; i < row_total; i++) begin
        if (row_slot_seen[i] > slot) slot = row_slot_seen[i];
      end
      $display("  %0d pages granted, highest slot %0d", grant_count - base, slot);

      // Open the row as the head wraps, with the others writing beside it
      $display("phase: row of producer %0d in an old spare after the ring wraps", k);
      r = new_row(k, 1);
      producer_queue[k].push_back(r);
      feeding = 1'b1;
      fork
        feed_producer(others[0], 0, 0);
        feed_producer(others[1], 0, 0);
        feed_producer(others[2], 0, 0);
      join_none
      while (producer_row[k] != r) @(step_done);
      feeding = 1'b0;

      // Poll its seal too, as on the first lap
      poll_until_hit(k, r, 4000, slot);
      wait_rows(4000);
      $display("  row %0d pages %0d %0d %0d", r, row_pages[r][0], row_pages[r][1], row_pages[r][2]);
      if (row_pages[r][0] != spare) fail("the row did not open in the spare taken before the wrap");
      if (row_pages[r][1] >= row_pages[r][0]) fail("the row's first link does not cross the ring's wrap");
      acquire(k, r, slot);
      if (slot == NONE) fail("row across the wrap missed");
      for (int t = 0; t < 32; t++) begin
        id = send(k, int'(OP_READ), 0, slot, t, 1'b1);
      end
      id = send(k, int'(OP_RELEASE), 0, slot, 0, 1'b1);
      wait_ports(1000);
    end
  endtask

  // Producer k alone writes one-page rows until the ring gives it the page, then opens one more
  // row there and asks for no further page
  task automatic stop_on_page(input int k, input int page, output int r);
    int waited;
    for (int j = 0; j < 4; j++) begin
      producer_no_start[j] = (j != k);
    end
    for (int j = 0; j < 4; j++) begin
      while (j != k && !producer_no_request[j] && !producer_idle(j)) begin
        @(step_done);
        if (edge_count > MAX_EDGES - 100) fail("producers never went idle");
      end
    end
    waited = 0;
    forever begin
      while (!producer_idle(k)) begin
        @(step_done);
        waited++;
        if (waited > 8000) fail($sformatf("producer %0d never reached page %0d", k, page));
      end
      if (producer_spare_valid[k] && producer_spare[k] == page) break;
      r = new_row(k, 0);
      producer_queue[k].push_back(r);
      while (producer_row[k] != r) @(step_done);
    end
    producer_no_request[k] = 1'b1;
    r = new_row(k, 0);
    producer_queue[k].push_back(r);
    while (producer_row[k] != r) @(step_done);
  endtask

  // A producer that asks for no page holds on to its last one. Two producers stop on pages of
  // their own while the other two wrap the ring twice, so that each of those pages is given to a
  // row of another producer and that row is evicted in turn. Done for both pairs of producers.
  task automatic test_idle();
    int stopped [2];
    int pages [2];
    int rows [2];
    int grants [2];
    int others [2];
    int last_grant;
    int grant_edge;
    int slot;
    int id;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        reset_directory(5);
        sealed_rows.delete();
      end
      if (pass == 0) begin
        stopped = '{2, 0};
        others = '{1, 3};
        pages = '{35, 46};
      end else begin
        stopped = '{1, 3};
        others = '{0, 2};
        pages = '{9, 60};
      end
      start_producers(0);
      for (int i = 0; i < 2; i++) begin
        $display("phase: producer %0d stops on page %0d", stopped[i], pages[i]);
        stop_on_page(stopped[i], pages[i], rows[i]);
        grants[i] = page_grants[pages[i]];
      end

      // Wrap the ring twice with the other two producers
      $display("phase: producers %0d and %0d wrap the ring twice", others[0], others[1]);
      feeding = 1'b1;
      for (int i = 0; i < 2; i++) begin
        producer_no_start[others[i]] = 1'b0;
        fork
          automatic int feeder = others[i];
          feed_producer(feeder, 4, 0);
        join_none
      end
      last_grant = grant_count;
      grant_edge = edge_count;
      while (page_grants[pages[0]] < grants[0] + 2 || page_grants[pages[1]] < grants[1] + 2) begin
        @(step_done);
        if (grant_count != last_grant) begin
          last_grant = grant_count;
          grant_edge = edge_count;
        end
        if (edge_count > grant_edge + 2000) fail($sformatf("no page granted for 2000 cycles, ring head at page %0d", expected_head));
      end
      for (int i = 0; i < 2; i++) begin
        if (row_gone_edge[rows[i]] == FAR) fail($sformatf("row %0d of the stopped producer never evicted", rows[i]));
      end
      $display("  pages %0d and %0d granted twice more, %0d evictions", pages[0], pages[1], evictions);
      feeding = 1'b0;
      wait_rows(2000);

      // The stopped producers write again, and their rows read back
      for (int i = 0; i < 2; i++) begin
        producer_no_request[stopped[i]] = 1'b0;
        producer_no_start[stopped[i]] = 1'b0;
        rows[i] = new_row(stopped[i], 3);
        producer_queue[stopped[i]].push_back(rows[i]);
      end
      wait_rows(4000);
      for (int i = 0; i < 2; i++) begin
        wait_sealed(rows[i], 200);
        acquire(i, rows[i], slot);
        if (slot == NONE) fail($sformatf("row %0d of producer %0d missed", rows[i], stopped[i]));
        for (int t = 0; t < 32; t++) begin
          id = send(i, int'(OP_READ), 0, slot, t, 1'b1);
        end
        id = send(i, int'(OP_RELEASE), 0, slot, 0, 1'b1);
        wait_port(i, 1000);
      end
    end
  endtask

  task automatic run_test();
    case (test_name)
      "basic": test_basic();
      "contention": test_contention();
      "ring": test_ring();
      "cancel": test_cancel();
      "reset": test_reset();
      "random": test_random();
      "lap": test_lap();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ports(8000);
    for (int p = 0; p < 4; p++) begin
      if (port_wait_pop[p].size() != 0) fail($sformatf("port %0d request never left the queue", p));
    end
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    req_op = '0;
    req_tag = '0;
    req_slot = '0;
    req_tile = '0;
    rsp_credit = '0;
    write_due = '0;
    page_req = '0;
    row_open = '0;
    row_tag = '0;
    page_link = '0;
    hdr_valid = '0;
    hdr_tile = '0;
    hdr_start = '0;
    hdr_length = '0;
    row_stored = '0;
    cancel_drained = '0;
    revoke_ack = '0;
    revoke_kept = '0;
    for (int p = 0; p < 4; p++) begin
      port_credit_delay[p] = 1;
      producer_enabled[p] = 1'b0;
      producer_hold_fields[p] = 1'b0;
      producer_no_request[p] = 1'b0;
      producer_stop_tile[p] = NONE;
      producer_stop_beat[p] = NONE;
      producer_beats[p] = 0;
    end
    clear_models();
    $display("test %s, clock %0.3f ns", test_name, period_ns);
    repeat (2) @(negedge clk);
    running = 1'b1;
    reset_directory(6);
    $display("reset done at edge %0d", edge_count);
    run_test();
    $display("counts: beats %0d rows %0d hits %0d misses %0d segments %0d saturated %0d over-released %0d grants %0d",
             producer_beats[0] + producer_beats[1] + producer_beats[2] + producer_beats[3], row_total,
             hits, misses, segments, saturations, over_releases, grant_count);
    $display("counts: evictions %0d cancels %0d+%0d drains %0d revokes %0d returned %0d kept, page_wait cycles %0d, longest %0d",
             evictions, cancels_writing, cancels_finished, drains, revokes_returned, revokes_kept, wait_cycles_seen,
             page_wait_longest);
    $display("counts: stale revokes %0d, rows surely marked %0d, acquire misses on marked rows %0d",
             revokes_stale, marked_rows, marked_misses);
    $display("test %s done at edge %0d", test_name, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
