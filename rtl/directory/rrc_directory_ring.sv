// Directory page ring and row control
module rrc_directory_ring
  import rrc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            hold,
  input  logic            scan_en,
  input  logic [3:0]      page_request,
  input  logic [3:0]      row_open,
  input  logic [3:0]      page_link,
  input  logic [3:0]      tile_valid,
  input  logic [3:0][4:0] tile_index,
  input  logic [3:0]      row_stored,
  input  logic [3:0]      cancel_drained,
  input  logic [3:0]      revoke_ack,
  input  logic [3:0]      revoke_kept,
  input  logic [63:0]     slot_free,
  input  logic [63:0]     slot_open,
  input  logic [63:0]     slot_sealed,
  output logic [5:0]      candidate_slot,
  input  logic            candidate_idle,
  output logic [63:0]     slot_evicting,
  output logic [3:0][5:0] open_slot,
  output logic [3:0]      close_valid,
  output logic [3:0][5:0] close_slot,
  output logic [3:0]      stored_valid,
  output logic [3:0][5:0] stored_slot,
  output logic            mark_evict,
  output logic            mark_cancel,
  output logic            mark_drain,
  output logic [5:0]      mark_slot,
  output logic [3:0]      row_live,
  output logic [3:0][5:0] row_slot,
  input  logic [3:0][5:0] link_page,
  output logic [3:0][5:0] link_next,
  output logic [3:0]      page_grant,
  output logic [23:0]     page_id,
  output logic [3:0]      cancel,
  output logic [3:0]      cancel_row,
  output logic [3:0]      revoke,
  output logic            page_wait
);

  localparam logic [2:0] PAGE_FREE = 3'd0;
  localparam logic [2:0] PAGE_SPARE = 3'd1;
  localparam logic [2:0] PAGE_ROW = 3'd2;
  localparam logic [2:0] PAGE_DEAD = 3'd3;
  localparam logic [2:0] PAGE_HELD = 3'd4;
  localparam logic [5:0] SPARE_AGE = 6'd8;

  // Page table and ring pointers
  logic [PAGES-1:0][2:0] page_state;
  logic [PAGES-1:0][5:0] page_owner;
  logic [PAGES-1:0][5:0] page_next;
  logic [5:0]            head;
  logic [PAGES-1:0]      head_hot;
  logic [PAGES-1:0]      page_free;
  logic [5:0]            tail;

  // Producer context
  logic [3:0]      spare_valid;
  logic [3:0][5:0] spare_page;
  logic [3:0]      reserve_valid;
  logic [3:0][5:0] reserve_slot;
  logic [3:0]      row_valid;
  logic [3:0]      row_cancelled;
  logic [3:0][5:0] row_slot_register;
  logic [3:0]      next_parity;
  logic [3:0][5:0] last_page;
  logic [3:0]      closing_valid;
  logic [3:0][5:0] closing_slot;
  logic [3:0]      drain_valid;
  logic [3:0]      drain_done;
  logic [3:0][5:0] drain_slot;
  logic            revoke_pending;
  logic [1:0]      revoke_producer;
  logic            evict_pending;
  logic [5:0]      evict_slot;

  // Tail page examined one cycle ahead
  logic [5:0] candidate_page;
  logic [2:0] candidate_state;
  logic [5:0] candidate_owner;

  logic [3:0]  wants;
  logic        head_free;
  logic        grant_valid;
  logic [1:0]  grant_producer;
  logic        need;
  logic [3:0]  reserve_need;
  logic [63:0] reserved;
  logic [63:0] reservable;
  logic        reserve_take;
  logic [1:0]  reserve_producer;
  logic [5:0]  reserve_pick;
  logic [3:0]  row_end;
  logic [3:0]  give_back;
  logic        tail_dead;
  logic [3:0]  drain_ready;
  logic [1:0]  drain_producer;
  logic        examine;
  logic        candidate_row;
  logic        candidate_sealed;
  logic [3:0]  owner_match;
  logic [3:0]  spare_match;
  logic [3:0]  spare_stale;
  logic [3:0]  tail_revoke;
  logic        stale_revoke;
  logic [3:0]  revoke_now;
  logic [3:0]  cancel_now;

  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    lowest4 = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) lowest4 = 2'(i);
    end
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) lowest8 = 3'(i);
    end
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest8(bits[8*g +: 8]);
    end
    group = lowest8(group_any);
    lowest64 = {group, group_low[group]};
  endfunction

  // Grant the head page, producers in order 0 to 3
  assign wants = page_request & ~spare_valid;
  // Select the head page through a one-hot copy of the pointer, because the eviction decision
  // waits for head_free
  for (genvar p = 0; p < PAGES; p++) begin : g_free
    assign page_free[p] = page_state[p] == PAGE_FREE;
  end

  assign head_free = |(head_hot & page_free);
  assign grant_valid = |wants && head_free;
  assign grant_producer = lowest4(wants);
  assign need = |wants && !head_free;

  // Reserve a free slot for each spare page, so that row_open needs no search
  always_comb begin
    reserved = '0;
    for (int k = 0; k < 4; k++) begin
      if (reserve_valid[k]) reserved[reserve_slot[k]] = 1'b1;
    end
  end

  assign reservable = slot_free & ~reserved;
  assign reserve_need = spare_valid & ~reserve_valid;
  assign reserve_take = |reserve_need && |reservable;
  assign reserve_producer = lowest4(reserve_need);
  assign reserve_pick = lowest64(reservable);

  // Row events for the slot table
  for (genvar k = 0; k < 4; k++) begin : g_event
    assign row_end[k] = tile_valid[k] && tile_index[k] == 5'd31;
    assign row_live[k] = row_valid[k] && !row_cancelled[k];
    assign row_slot[k] = row_slot_register[k];
    assign open_slot[k] = reserve_slot[k];
    assign close_valid[k] = row_end[k] && row_live[k];
    assign close_slot[k] = row_slot_register[k];
    assign stored_valid[k] = row_stored[k] && closing_valid[k];
    assign stored_slot[k] = closing_slot[k];
    assign give_back[k] = revoke_ack[k] && revoke_pending && revoke_producer == 2'(k)
                          && !revoke_kept[k] && spare_valid[k];
    assign owner_match[k] = row_live[k] && row_slot_register[k] == candidate_owner;
    assign spare_match[k] = spare_valid[k] && spare_page[k] == candidate_page;
  end

  // Free dead pages at the tail, one a cycle
  assign tail_dead = page_state[tail] == PAGE_DEAD;

  // Drained rows take the mark port first
  assign drain_ready = drain_valid & drain_done;
  assign drain_producer = lowest4(drain_ready);
  assign mark_drain = |drain_ready;

  // Examine the tail page when a producer waits. The candidate is one cycle old; that is safe because
  // the tail moves only past dead pages, on which no action is taken.
  assign examine = need && !revoke_pending && !mark_drain;
  assign candidate_row = candidate_state == PAGE_ROW;

  assign candidate_sealed = examine && candidate_row && slot_sealed[candidate_owner];

  // Mark a sealed row at the tail for eviction when a producer waits. Acquires of a marked row miss
  // from the next cycle, so references already held are bounded and the counts reach zero. The
  // eviction waits for the mark, so no acquire can raise a count in the cycle of the eviction.
  assign candidate_slot = candidate_owner;
  assign mark_evict = candidate_sealed && evict_pending && evict_slot == candidate_owner && candidate_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_pending <= 1'b0;
    end else if (mark_evict) begin
      evict_pending <= 1'b0;
    end else if (candidate_sealed) begin
      evict_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_sealed && !evict_pending) begin
      evict_slot <= candidate_owner;
    end
  end

  assign slot_evicting = SLOTS'(evict_pending) << evict_slot;

  // Hold a cancel while the producer's page_link or last tile is in the input register
  for (genvar k = 0; k < 4; k++) begin : g_decide
    assign cancel_now[k] = examine && candidate_row && slot_open[candidate_owner] && owner_match[k]
                           && !drain_valid[k] && !page_link[k] && !row_end[k];
    assign tail_revoke[k] = examine && candidate_state == PAGE_SPARE && spare_match[k]
                            && !row_open[k] && !page_link[k];
    assign spare_stale[k] = spare_valid[k] && 6'(head - spare_page[k]) > SPARE_AGE
                            && !row_open[k] && !page_link[k];
  end

  // Take back a spare that has fallen more than SPARE_AGE pages behind the head, one producer at a
  // time. A row opened on it would start next to older rows and leave the ring before them.
  assign stale_revoke = !revoke_pending && !(|tail_revoke) && |spare_stale;

  for (genvar k = 0; k < 4; k++) begin : g_revoke
    assign revoke_now[k] = tail_revoke[k] || (stale_revoke && lowest4(spare_stale) == 2'(k));
  end

  assign mark_cancel = |cancel_now;
  assign mark_slot = mark_drain ? drain_slot[drain_producer] : candidate_owner;

  // Decode the page pointers once
  logic [PAGES-1:0] grant_hit;
  logic [PAGES-1:0] tail_hit;
  logic [PAGES-1:0] open_hit;
  logic [PAGES-1:0] link_hit;
  logic [PAGES-1:0] held_hit;
  logic [PAGES-1:0] return_hit;
  logic [PAGES-1:0] last_hit [4];
  logic [PAGES-1:0] spare_hit [4];

  assign grant_hit = head_hot & {PAGES{grant_valid}};
  assign tail_hit = PAGES'(tail_dead) << tail;

  always_comb begin
    open_hit = '0;
    link_hit = '0;
    held_hit = '0;
    return_hit = '0;
    for (int k = 0; k < 4; k++) begin
      spare_hit[k] = PAGES'(1) << spare_page[k];
      last_hit[k] = PAGES'(page_link[k]) << last_page[k];
      open_hit = open_hit | (spare_hit[k] & {PAGES{row_open[k]}});
      link_hit = link_hit | (spare_hit[k] & {PAGES{page_link[k]}});
      held_hit = held_hit | (spare_hit[k] & {PAGES{page_link[k] && row_cancelled[k]}});
      return_hit = return_hit | (spare_hit[k] & {PAGES{give_back[k]}});
    end
  end

  // Pages
  for (genvar p = 0; p < PAGES; p++) begin : g_page
    logic mark_hit;

    assign mark_hit = page_owner[p] == mark_slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        page_state[p] <= PAGE_FREE;
      end else if (grant_hit[p]) begin
        page_state[p] <= PAGE_SPARE;
      end else if (open_hit[p] || (link_hit[p] && !held_hit[p])) begin
        page_state[p] <= PAGE_ROW;
      end else if (held_hit[p] || (mark_hit && mark_cancel && page_state[p] == PAGE_ROW)) begin
        page_state[p] <= PAGE_HELD;
      end else if (tail_hit[p]) begin
        page_state[p] <= PAGE_FREE;
      end else if (return_hit[p] || (mark_hit && ((mark_evict && page_state[p] == PAGE_ROW)
                                                  || (mark_drain && page_state[p] == PAGE_HELD)))) begin
        page_state[p] <= PAGE_DEAD;
      end
    end

    // Owner and next-page link are data under the page state
    logic       attach;
    logic       linked;
    logic [5:0] owner_value;
    logic [5:0] next_value;
    logic       owner_clk;
    logic       next_clk;

    always_comb begin
      attach = 1'b0;
      linked = 1'b0;
      owner_value = '0;
      next_value = '0;
      for (int k = 0; k < 4; k++) begin
        if (spare_hit[k][p] && (row_open[k] || page_link[k])) begin
          attach = 1'b1;
          owner_value = owner_value | (row_open[k] ? reserve_slot[k] : row_slot_register[k]);
        end
        if (last_hit[k][p]) begin
          linked = 1'b1;
          next_value = next_value | spare_page[k];
        end
      end
    end

    rrc_clock_gate u_owner_gate (
      .clk        (clk),
      .enable     (attach || rst),
      .test_enable(scan_en),
      .gated_clk  (owner_clk)
    );

    rrc_clock_gate u_next_gate (
      .clk        (clk),
      .enable     (linked || rst),
      .test_enable(scan_en),
      .gated_clk  (next_clk)
    );

    always_ff @(posedge owner_clk) begin
      page_owner[p] <= owner_value;
    end

    always_ff @(posedge next_clk) begin
      page_next[p] <= next_value;
    end
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      head_hot <= PAGES'(1);
      tail <= '0;
    end else begin
      head <= head + 6'(grant_valid);
      head_hot <= grant_valid ? {head_hot[PAGES-2:0], head_hot[PAGES-1]} : head_hot;
      tail <= tail + 6'(tail_dead);
    end
  end

  // Tail lookup for the next examination
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_page <= '0;
      candidate_state <= PAGE_FREE;
      candidate_owner <= '0;
    end else begin
      candidate_page <= tail;
      candidate_state <= page_state[tail];
      candidate_owner <= page_owner[tail];
    end
  end

  // Producer context
  for (genvar k = 0; k < 4; k++) begin : g_producer
    logic used;

    assign used = row_open[k] || page_link[k] || give_back[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        spare_valid[k] <= 1'b0;
        reserve_valid[k] <= 1'b0;
        row_valid[k] <= 1'b0;
        row_cancelled[k] <= 1'b0;
        next_parity[k] <= 1'b0;
        closing_valid[k] <= 1'b0;
        drain_valid[k] <= 1'b0;
        drain_done[k] <= 1'b0;
      end else begin
        if (grant_valid && grant_producer == 2'(k)) begin
          spare_valid[k] <= 1'b1;
        end else if (used) begin
          spare_valid[k] <= 1'b0;
        end

        if (used) begin
          reserve_valid[k] <= 1'b0;
        end else if (reserve_take && reserve_producer == 2'(k)) begin
          reserve_valid[k] <= 1'b1;
        end

        if (row_open[k]) begin
          row_valid[k] <= 1'b1;
          row_cancelled[k] <= 1'b0;
          next_parity[k] <= !next_parity[k];
        end else if (row_end[k]) begin
          row_valid[k] <= 1'b0;
        end
        if (cancel_now[k]) begin
          row_cancelled[k] <= 1'b1;
        end

        if (close_valid[k]) begin
          closing_valid[k] <= 1'b1;
        end else if (row_stored[k]) begin
          closing_valid[k] <= 1'b0;
        end

        if (cancel_now[k]) begin
          drain_valid[k] <= 1'b1;
          drain_done[k] <= 1'b0;
        end else if (mark_drain && drain_producer == 2'(k)) begin
          drain_valid[k] <= 1'b0;
          drain_done[k] <= 1'b0;
        end else if (cancel_drained[k] && drain_valid[k]) begin
          drain_done[k] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (grant_valid && grant_producer == 2'(k)) begin
        spare_page[k] <= head;
      end
      if (reserve_take && reserve_producer == 2'(k)) begin
        reserve_slot[k] <= reserve_pick;
      end
      if (row_open[k]) begin
        row_slot_register[k] <= reserve_slot[k];
        last_page[k] <= spare_page[k];
      end else if (page_link[k]) begin
        last_page[k] <= spare_page[k];
      end
      if (close_valid[k]) begin
        closing_slot[k] <= row_slot_register[k];
      end
      if (cancel_now[k]) begin
        drain_slot[k] <= candidate_owner;
      end
    end
  end

  // One revoke at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      revoke_pending <= 1'b0;
      revoke_producer <= '0;
    end else if (|revoke_now) begin
      revoke_pending <= 1'b1;
      revoke_producer <= lowest4(revoke_now);
    end else if (revoke_ack[revoke_producer]) begin
      revoke_pending <= 1'b0;
    end
  end

  // Next-page links for the read engines
  for (genvar p = 0; p < PORTS; p++) begin : g_link
    assign link_next[p] = page_next[link_page[p]];
  end

  // Partition outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      page_grant <= '0;
      page_id <= '0;
      cancel <= '0;
      cancel_row <= '0;
      revoke <= '0;
      page_wait <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        page_grant[k] <= grant_valid && grant_producer == 2'(k) && !hold;
        page_id[6*k +: 6] <= (grant_valid && grant_producer == 2'(k) && !hold) ? head : 6'd0;
        cancel[k] <= cancel_now[k] && !hold;
        cancel_row[k] <= cancel_now[k] && !next_parity[k] && !hold;
        revoke[k] <= revoke_now[k] && !hold;
      end
      page_wait <= need;
    end
  end

endmodule
