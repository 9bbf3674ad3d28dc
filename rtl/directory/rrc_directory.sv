// Hauerite-RRC directory partition
module rrc_directory
  import rrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic        alive,
  input  logic [3:0]  req_valid,
  input  logic [7:0]  req_op,
  input  logic [63:0] req_tag,
  input  logic [23:0] req_slot,
  input  logic [19:0] req_tile,
  output logic [3:0]  req_credit,
  output logic [3:0]  rsp_valid,
  output logic [7:0]  rsp_kind,
  output logic [23:0] rsp_slot,
  output logic [3:0]  rsp_last,
  output logic [3:0]  rsp_error,
  input  logic [3:0]  rsp_credit,
  output logic [3:0]  rd_valid,
  output logic [35:0] rd_addr,
  output logic [7:0]  rd_port,
  input  logic [3:0]  write_due,
  input  logic [3:0]  page_req,
  output logic [3:0]  page_grant,
  output logic [23:0] page_id,
  input  logic [3:0]  row_open,
  input  logic [63:0] row_tag,
  input  logic [3:0]  page_link,
  input  logic [3:0]  hdr_valid,
  input  logic [19:0] hdr_tile,
  input  logic [43:0] hdr_start,
  input  logic [15:0] hdr_length,
  input  logic [3:0]  row_stored,
  output logic [3:0]  cancel,
  output logic [3:0]  cancel_row,
  input  logic [3:0]  cancel_drained,
  output logic [3:0]  revoke,
  input  logic [3:0]  revoke_ack,
  input  logic [3:0]  revoke_kept,
  output logic        page_wait
);

  logic rst;
  logic hold;
  logic scan_unused;

  // Reset
  rrc_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .port_hold(hold),
    .rst      (rst)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alive <= 1'b0;
    end else begin
      alive <= !hold;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  // Producer message registers
  logic [3:0]       page_req_q;
  logic [3:0]       row_open_q;
  logic [3:0][15:0] row_tag_q;
  logic [3:0]       page_link_q;
  logic [3:0]       hdr_valid_q;
  logic [3:0][4:0]  hdr_tile_q;
  logic [3:0][10:0] hdr_start_q;
  logic [3:0][3:0]  hdr_length_q;
  logic [3:0]       row_stored_q;
  logic [3:0]       cancel_drained_q;
  logic [3:0]       revoke_ack_q;
  logic [3:0]       revoke_kept_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_req_q <= '0;
      row_open_q <= '0;
      page_link_q <= '0;
      hdr_valid_q <= '0;
      row_stored_q <= '0;
      cancel_drained_q <= '0;
      revoke_ack_q <= '0;
    end else begin
      page_req_q <= page_req;
      row_open_q <= row_open;
      page_link_q <= page_link;
      hdr_valid_q <= hdr_valid;
      row_stored_q <= row_stored;
      cancel_drained_q <= cancel_drained;
      revoke_ack_q <= revoke_ack;
    end
  end

  // Hold each producer's row tag until its next row_open; the slot table writes it later
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (row_open[k]) begin
        row_tag_q[k] <= row_tag[16*k +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    hdr_tile_q <= hdr_tile;
    hdr_start_q <= hdr_start;
    hdr_length_q <= hdr_length;
    revoke_kept_q <= revoke_kept;
  end

  // Request queues
  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_op;
  logic [3:0][15:0] head_tag;
  logic [3:0][5:0]  head_slot;
  logic [3:0][4:0]  head_tile;
  logic [3:0]       head_fresh;
  logic [3:0]       behind_valid;
  logic [3:0][1:0]  behind_op;
  logic [3:0][5:0]  behind_slot;
  logic [3:0]       behind_half;
  logic [3:0]       advance;
  logic [3:0]       pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    rrc_directory_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (req_valid[p]),
      .push_op     (req_op[2*p +: 2]),
      .push_tag    (req_tag[16*p +: 16]),
      .push_slot   (req_slot[6*p +: 6]),
      .push_tile   (req_tile[5*p +: 5]),
      .pop         (pop[p]),
      .head_valid  (head_valid[p]),
      .head_op     (head_op[p]),
      .head_tag    (head_tag[p]),
      .head_slot   (head_slot[p]),
      .head_tile   (head_tile[p]),
      .head_fresh  (head_fresh[p]),
      .behind_valid(behind_valid[p]),
      .behind_op   (behind_op[p]),
      .behind_slot (behind_slot[p]),
      .behind_half (behind_half[p])
    );
  end

  // Slot table
  logic [3:0][5:0] open_slot;
  logic [3:0]      close_valid;
  logic [3:0][5:0] close_slot;
  logic [3:0]      stored_valid;
  logic [3:0][5:0] stored_slot;
  logic [1:0]      written_valid;
  logic [1:0][5:0] written_slot;
  logic            mark_evict;
  logic            mark_cancel;
  logic            mark_drain;
  logic [5:0]      mark_slot;
  logic [3:0]      match_found;
  logic [3:0][5:0] match_slot;
  logic [63:0]     slot_free;
  logic [63:0]     slot_open;
  logic [63:0]     slot_sealed;

  rrc_directory_slots u_slots (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .open_valid   (row_open_q),
    .open_slot    (open_slot),
    .open_tag     (row_tag_q),
    .close_valid  (close_valid),
    .close_slot   (close_slot),
    .stored_valid (stored_valid),
    .stored_slot  (stored_slot),
    .written_valid(written_valid),
    .written_slot (written_slot),
    .mark_evict   (mark_evict),
    .mark_cancel  (mark_cancel),
    .mark_drain   (mark_drain),
    .mark_slot    (mark_slot),
    .lookup_tag   (head_tag),
    .match_found  (match_found),
    .match_slot   (match_slot),
    .slot_free    (slot_free),
    .slot_open    (slot_open),
    .slot_sealed  (slot_sealed)
  );

  // Reference counts
  logic [3:0][5:0] lookup_slot;
  logic [3:0][3:0] lookup_count;
  logic [3:0]      head_counted;
  logic [3:0]      increment_request;
  logic [3:0]      increment;
  logic [3:0]      decrement;
  logic [5:0]      candidate_slot;
  logic            candidate_idle;

  rrc_directory_counts u_counts (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lookup_slot      (lookup_slot),
    .lookup_count     (lookup_count),
    .head_slot        (head_slot),
    .head_counted     (head_counted),
    .increment_request(increment_request),
    .increment        (increment),
    .decrement        (decrement),
    .candidate_slot   (candidate_slot),
    .candidate_idle   (candidate_idle)
  );

  // Page ring and row control
  logic [3:0]      row_live;
  logic [3:0][5:0] row_slot;
  logic [63:0]     slot_evicting;
  logic [63:0]     slot_acquirable;
  logic [3:0][5:0] link_page;
  logic [3:0][5:0] link_next;

  rrc_directory_ring u_ring (
    .clk           (clk),
    .rst           (rst),
    .hold          (hold),
    .scan_en       (scan_en),
    .page_request  (page_req_q),
    .row_open      (row_open_q),
    .page_link     (page_link_q),
    .tile_valid    (hdr_valid_q),
    .tile_index    (hdr_tile_q),
    .row_stored    (row_stored_q),
    .cancel_drained(cancel_drained_q),
    .revoke_ack    (revoke_ack_q),
    .revoke_kept   (revoke_kept_q),
    .slot_free     (slot_free),
    .slot_open     (slot_open),
    .slot_sealed   (slot_sealed),
    .candidate_slot(candidate_slot),
    .candidate_idle(candidate_idle),
    .slot_evicting (slot_evicting),
    .open_slot     (open_slot),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .stored_valid  (stored_valid),
    .stored_slot   (stored_slot),
    .mark_evict    (mark_evict),
    .mark_cancel   (mark_cancel),
    .mark_drain    (mark_drain),
    .mark_slot     (mark_slot),
    .row_live      (row_live),
    .row_slot      (row_slot),
    .link_page     (link_page),
    .link_next     (link_next),
    .page_grant    (page_grant),
    .page_id       (page_id),
    .cancel        (cancel),
    .cancel_row    (cancel_row),
    .revoke        (revoke),
    .page_wait     (page_wait)
  );

  // Acquire sealed rows that are not marked for eviction
  assign slot_acquirable = slot_sealed & ~slot_evicting;

  // Header store
  logic [3:0]        read_request;
  logic [3:0]        read_grant;
  logic [3:0]        read_half;
  logic [3:0][3:0]   read_entry;
  logic [1:0][239:0] half_data;
  logic [1:0][14:0]  half_entry;

  for (genvar p = 0; p < PORTS; p++) begin : g_read
    assign read_half[p] = head_tile[p][4];
    assign read_entry[p] = head_tile[p][3:0];
  end

  rrc_directory_headers u_headers (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tile_valid   (hdr_valid_q),
    .tile_index   (hdr_tile_q),
    .tile_start   (hdr_start_q),
    .tile_length  (hdr_length_q),
    .row_live     (row_live),
    .row_slot     (row_slot),
    .written_valid(written_valid),
    .written_slot (written_slot),
    .read_request (read_request),
    .read_half    (read_half),
    .read_slot    (head_slot),
    .read_entry   (read_entry),
    .read_grant   (read_grant),
    .half_data    (half_data),
    .half_entry   (half_entry)
  );

  // Read pipelines
  logic [3:0][3:0]  bank_want;
  logic [3:0]       stage_open;
  logic [3:0]       stage_granted;
  logic [3:0][10:0] bank_address;
  logic [3:0]       bank_grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rrc_directory_port u_port (
      .clk              (clk),
      .rst              (rst),
      .hold             (hold),
      .scan_en          (scan_en),
      .head_valid       (head_valid[p]),
      .head_op          (head_op[p]),
      .head_slot        (head_slot[p]),
      .head_tile        (head_tile[p]),
      .head_fresh       (head_fresh[p]),
      .behind_valid     (behind_valid[p]),
      .behind_op        (behind_op[p]),
      .behind_slot      (behind_slot[p]),
      .behind_half      (behind_half[p]),
      .stage_open       (stage_open[p]),
      .stage_granted    (stage_granted[p]),
      .advance          (advance[p]),
      .match_found      (match_found[p]),
      .match_slot       (match_slot[p]),
      .read_request     (read_request[p]),
      .read_grant       (read_grant[p]),
      .half_data        (half_data),
      .half_entry       (half_entry),
      .lookup_slot      (lookup_slot[p]),
      .lookup_count     (lookup_count[p]),
      .head_counted     (head_counted[p]),
      .slot_acquirable  (slot_acquirable),
      .increment_request(increment_request[p]),
      .increment        (increment[p]),
      .decrement        (decrement[p]),
      .bank_want        (bank_want[p]),
      .bank_address     (bank_address[p]),
      .bank_grant       (bank_grant[p]),
      .link_page        (link_page[p]),
      .link_next        (link_next[p]),
      .response_credit  (rsp_credit[p]),
      .request_credit   (req_credit[p]),
      .rsp_valid        (rsp_valid[p]),
      .rsp_kind         (rsp_kind[2*p +: 2]),
      .rsp_slot         (rsp_slot[6*p +: 6]),
      .rsp_last         (rsp_last[p]),
      .rsp_error        (rsp_error[p])
    );
  end

  // Bank arbitration and read commands
  logic [3:0][3:0] bank_won;

  rrc_directory_arbiter u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .want         (bank_want),
    .address      (bank_address),
    .write_due    (write_due),
    .stage_open   (stage_open),
    .stage_granted(stage_granted),
    .grant        (bank_grant),
    .won          (bank_won),
    .advance      (advance),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_port      (rd_port)
  );

  // Pop each queue from its own copy of the advance, built here from the bank winners. The
  // advance arrives last, and its own net already loads the stage 3 registers of the port, so
  // the 29 head bits would otherwise sit behind a deeper buffer tree. The copy stays apart only
  // because synthesis keeps the arbiter a module of its own.
  for (genvar p = 0; p < PORTS; p++) begin : g_pop
    assign pop[p] = stage_open[p] || (stage_granted[p] && |bank_won[p]);
  end

endmodule
