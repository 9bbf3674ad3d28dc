// Reference-row cache top level
module rrc_top
  import rrc_pkg::*;
(
  input  logic         clk,
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  // Write ports
  input  logic         wr0_valid,
  output logic         wr0_ready,
  input  logic [255:0] wr0_data,
  input  logic [15:0]  wr0_tag,
  input  logic [4:0]   wr0_tile,
  input  logic [3:0]   wr0_length,
  input  logic         wr0_last,
  input  logic         wr1_valid,
  output logic         wr1_ready,
  input  logic [255:0] wr1_data,
  input  logic [15:0]  wr1_tag,
  input  logic [4:0]   wr1_tile,
  input  logic [3:0]   wr1_length,
  input  logic         wr1_last,
  input  logic         wr2_valid,
  output logic         wr2_ready,
  input  logic [255:0] wr2_data,
  input  logic [15:0]  wr2_tag,
  input  logic [4:0]   wr2_tile,
  input  logic [3:0]   wr2_length,
  input  logic         wr2_last,
  input  logic         wr3_valid,
  output logic         wr3_ready,
  input  logic [255:0] wr3_data,
  input  logic [15:0]  wr3_tag,
  input  logic [4:0]   wr3_tile,
  input  logic [3:0]   wr3_length,
  input  logic         wr3_last,

  // Request ports
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [1:0]   req0_op,
  input  logic [15:0]  req0_tag,
  input  logic [5:0]   req0_slot,
  input  logic [4:0]   req0_tile,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [1:0]   req1_op,
  input  logic [15:0]  req1_tag,
  input  logic [5:0]   req1_slot,
  input  logic [4:0]   req1_tile,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [1:0]   req2_op,
  input  logic [15:0]  req2_tag,
  input  logic [5:0]   req2_slot,
  input  logic [4:0]   req2_tile,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [1:0]   req3_op,
  input  logic [15:0]  req3_tag,
  input  logic [5:0]   req3_slot,
  input  logic [4:0]   req3_tile,

  // Response ports
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [1:0]   rsp0_kind,
  output logic [255:0] rsp0_data,
  output logic [5:0]   rsp0_slot,
  output logic         rsp0_last,
  output logic         rsp0_error,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [1:0]   rsp1_kind,
  output logic [255:0] rsp1_data,
  output logic [5:0]   rsp1_slot,
  output logic         rsp1_last,
  output logic         rsp1_error,
  output logic         rsp2_valid,
  input  logic         rsp2_ready,
  output logic [1:0]   rsp2_kind,
  output logic [255:0] rsp2_data,
  output logic [5:0]   rsp2_slot,
  output logic         rsp2_last,
  output logic         rsp2_error,
  output logic         rsp3_valid,
  input  logic         rsp3_ready,
  output logic [1:0]   rsp3_kind,
  output logic [255:0] rsp3_data,
  output logic [5:0]   rsp3_slot,
  output logic         rsp3_last,
  output logic         rsp3_error,

  // Registers
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Synchronize the core reset, four stages
  logic rst;
  logic rst_next;
  logic core_port_hold;
  logic core_hold_next;

  rrc_reset_sync #(
    .STAGES(4)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .port_hold(core_port_hold),
    .hold_next(core_hold_next),
    .rst_next (rst_next),
    .rst      (rst)
  );

  // Pass rst_n to the partitions through a first stage of their own, so
  // that their synchronizers are as deep as the top's four stages and a
  // partition does not leave reset while the top still drives traffic from
  // before it. This holds for a pulse of at least three clk cycles, which
  // both samplers catch. test_mode takes rst_n past the flip-flop as it does
  // past the chains.
  logic partition_stage;
  logic partition_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    partition_stage <= rst_n;
  end

  assign partition_rst_n = test_mode ? rst_n : partition_stage;

  // Synchronize the APB reset
  logic apb_rst;
  logic apb_port_hold;
  logic apb_hold_next;

  rrc_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .test_mode(test_mode),
    .port_hold(apb_port_hold),
    .hold_next(apb_hold_next),
    .rst_next (),
    .rst      (apb_rst)
  );

  // Hold the ports until every partition is out of reset. Each port unit
  // registers hold_next beside its pins, because a single hold register
  // cannot reach both die edges in the period. The partitions' alive flags
  // enter the same copies, which therefore stay high for every edge on which
  // the top or a partition is in reset.
  logic [BANKS-1:0] bank_alive;
  logic             directory_alive;
  logic             partitions_alive;
  logic             test_hold;

  // Register the alive flags where they enter. A bank's flag arrives too
  // late to pass a decode and still cross the die, so the ports open one
  // edge after the last flag rises.
  always_ff @(posedge clk) begin
    partitions_alive <= ~rst & (&bank_alive) & directory_alive;
  end

  // Drop the ports at once when test_mode takes rst_n past the chain
  assign test_hold = test_mode & ~rst_n;

  // Gather the ports
  logic [PORTS-1:0]          wr_valid;
  logic [PORTS-1:0]          wr_ready;
  logic [SEG_BITS-1:0]       wr_data [PORTS];
  logic [TAG_BITS-1:0]       wr_tag [PORTS];
  logic [3:0]                wr_length [PORTS];
  logic [PORTS-1:0]          req_valid;
  logic [PORTS-1:0]          req_ready;
  logic [1:0]                req_op [PORTS];
  logic [TAG_BITS-1:0]       req_tag [PORTS];
  logic [5:0]                req_slot [PORTS];
  logic [4:0]                req_tile [PORTS];
  logic [PORTS-1:0]          rsp_valid;
  logic [PORTS-1:0]          rsp_ready;
  logic [1:0]                rsp_kind [PORTS];
  logic [SEG_BITS-1:0]       rsp_data [PORTS];
  logic [5:0]                rsp_slot [PORTS];
  logic [PORTS-1:0]          rsp_last;
  logic [PORTS-1:0]          rsp_error;

  assign wr_valid = {wr3_valid, wr2_valid, wr1_valid, wr0_valid};
  assign wr_data = '{wr0_data, wr1_data, wr2_data, wr3_data};
  assign wr_tag = '{wr0_tag, wr1_tag, wr2_tag, wr3_tag};
  assign wr_length = '{wr0_length, wr1_length, wr2_length, wr3_length};
  assign {wr3_ready, wr2_ready, wr1_ready, wr0_ready} = wr_ready;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_op = '{req0_op, req1_op, req2_op, req3_op};
  assign req_tag = '{req0_tag, req1_tag, req2_tag, req3_tag};
  assign req_slot = '{req0_slot, req1_slot, req2_slot, req3_slot};
  assign req_tile = '{req0_tile, req1_tile, req2_tile, req3_tile};
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;

  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};
  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid;
  assign rsp0_kind = rsp_kind[0];
  assign rsp0_data = rsp_data[0];
  assign rsp0_slot = rsp_slot[0];
  assign rsp1_kind = rsp_kind[1];
  assign rsp1_data = rsp_data[1];
  assign rsp1_slot = rsp_slot[1];
  assign rsp2_kind = rsp_kind[2];
  assign rsp2_data = rsp_data[2];
  assign rsp2_slot = rsp_slot[2];
  assign rsp3_kind = rsp_kind[3];
  assign rsp3_data = rsp_data[3];
  assign rsp3_slot = rsp_slot[3];
  assign {rsp3_last, rsp2_last, rsp1_last, rsp0_last} = rsp_last;
  assign {rsp3_error, rsp2_error, rsp1_error, rsp0_error} = rsp_error;

  // Write port units
  logic [BANKS-1:0]          bus_valid [PORTS];
  logic [BANK_ADDR_BITS-1:0] bus_addr [PORTS];
  logic [SEG_BITS-1:0]       bus_data [PORTS];
  logic [PORTS-1:0]          bank_credit [BANKS];
  logic [PORTS-1:0]          page_req;
  logic [PORTS-1:0]          page_grant;
  logic [6*PORTS-1:0]        page_id;
  logic [PORTS-1:0]          row_open;
  logic [TAG_BITS*PORTS-1:0] row_tag;
  logic [PORTS-1:0]          page_link;
  logic [PORTS-1:0]          hdr_valid;
  logic [5*PORTS-1:0]        hdr_tile;
  logic [ADDR_BITS*PORTS-1:0] hdr_start;
  logic [4*PORTS-1:0]        hdr_length;
  logic [PORTS-1:0]          row_stored;
  logic [PORTS-1:0]          cancel;
  logic [PORTS-1:0]          cancel_row;
  logic [PORTS-1:0]          cancel_drained;
  logic [PORTS-1:0]          revoke;
  logic [PORTS-1:0]          revoke_ack;
  logic [PORTS-1:0]          revoke_kept;

  for (genvar port = 0; port < PORTS; port++) begin : g_write
    logic [BANKS-1:0] credit;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
      assign credit[bank] = bank_credit[bank][port];
    end

    // Copy the logic reset beside the unit, because one register cannot
    // reach the port units at both die edges in the period. keep stops
    // synthesis from merging the copies.
    logic rst_copy;
    logic unit_rst;

    (* keep *) always_ff @(posedge clk) begin
      rst_copy <= rst_next;
    end

    assign unit_rst = test_mode ? ~rst_n : rst_copy;

    rrc_write_port u_write_port (
      .clk           (clk),
      .rst           (unit_rst),
      .scan_en       (scan_en),
      .hold          (test_hold),
      .hold_next     (core_hold_next),
      .alive         (partitions_alive),
      .wr_valid      (wr_valid[port]),
      .wr_ready      (wr_ready[port]),
      .wr_data       (wr_data[port]),
      .wr_tag        (wr_tag[port]),
      .wr_length     (wr_length[port]),
      .bus_valid     (bus_valid[port]),
      .bus_addr      (bus_addr[port]),
      .bus_data      (bus_data[port]),
      .bus_credit    (credit),
      .page_req      (page_req[port]),
      .page_grant    (page_grant[port]),
      .page_id       (page_id[6*port+:6]),
      .row_open      (row_open[port]),
      .row_tag       (row_tag[TAG_BITS*port+:TAG_BITS]),
      .page_link     (page_link[port]),
      .hdr_valid     (hdr_valid[port]),
      .hdr_tile      (hdr_tile[5*port+:5]),
      .hdr_start     (hdr_start[ADDR_BITS*port+:ADDR_BITS]),
      .hdr_length    (hdr_length[4*port+:4]),
      .row_stored    (row_stored[port]),
      .cancel        (cancel[port]),
      .cancel_row    (cancel_row[port]),
      .cancel_drained(cancel_drained[port]),
      .revoke        (revoke[port]),
      .revoke_ack    (revoke_ack[port]),
      .revoke_kept   (revoke_kept[port])
    );
  end

  // Request port units
  logic [PORTS-1:0]          issue_valid;
  logic [2*PORTS-1:0]        issue_op;
  logic [TAG_BITS*PORTS-1:0] issue_tag;
  logic [6*PORTS-1:0]        issue_slot;
  logic [5*PORTS-1:0]        issue_tile;
  logic [PORTS-1:0]          issue_credit;

  for (genvar port = 0; port < PORTS; port++) begin : g_request
    // Copy the logic reset beside the unit
    logic rst_copy;
    logic unit_rst;

    (* keep *) always_ff @(posedge clk) begin
      rst_copy <= rst_next;
    end

    assign unit_rst = test_mode ? ~rst_n : rst_copy;

    rrc_request_port u_request_port (
      .clk         (clk),
      .rst         (unit_rst),
      .scan_en     (scan_en),
      .hold        (test_hold),
      .hold_next   (core_hold_next),
      .alive       (partitions_alive),
      .req_valid   (req_valid[port]),
      .req_ready   (req_ready[port]),
      .req_op      (req_op[port]),
      .req_tag     (req_tag[port]),
      .req_slot    (req_slot[port]),
      .req_tile    (req_tile[port]),
      .issue_valid (issue_valid[port]),
      .issue_op    (issue_op[2*port+:2]),
      .issue_tag   (issue_tag[TAG_BITS*port+:TAG_BITS]),
      .issue_slot  (issue_slot[6*port+:6]),
      .issue_tile  (issue_tile[5*port+:5]),
      .issue_credit(issue_credit[port])
    );
  end

  // Read crossbar
  logic [BANKS-1:0]          bank_valid;
  logic [2*BANKS-1:0]        bank_port;
  logic [SEG_BITS*BANKS-1:0] bank_data;
  logic [BANKS-1:0]          bank_corrected;
  logic [BANKS-1:0]          bank_uncorrectable;
  logic [PORTS-1:0]          desc_valid;
  logic [2*PORTS-1:0]        desc_kind;
  logic [6*PORTS-1:0]        desc_slot;
  logic [PORTS-1:0]          desc_last;
  logic [PORTS-1:0]          desc_error;
  logic [PORTS-1:0]          answer_valid;
  logic [2*PORTS-1:0]        answer_kind;
  logic [SEG_BITS*PORTS-1:0] answer_data;
  logic [6*PORTS-1:0]        answer_slot;
  logic [PORTS-1:0]          answer_last;
  logic [PORTS-1:0]          answer_error;
  logic [BANKS*PORTS-1:0]    answer_select;

  rrc_read_crossbar u_read_crossbar (
    .bank_valid        (bank_valid),
    .bank_port         (bank_port),
    .bank_data         (bank_data),
    .desc_valid        (desc_valid),
    .desc_kind         (desc_kind),
    .desc_slot         (desc_slot),
    .desc_last         (desc_last),
    .desc_error        (desc_error),
    .answer_valid      (answer_valid),
    .answer_kind       (answer_kind),
    .answer_data       (answer_data),
    .answer_slot       (answer_slot),
    .answer_last       (answer_last),
    .answer_error      (answer_error),
    .answer_select     (answer_select)
  );

  // Response port units
  logic [PORTS-1:0] rsp_credit;

  for (genvar port = 0; port < PORTS; port++) begin : g_response
    // Copy the logic reset beside the unit
    logic rst_copy;
    logic unit_rst;

    (* keep *) always_ff @(posedge clk) begin
      rst_copy <= rst_next;
    end

    assign unit_rst = test_mode ? ~rst_n : rst_copy;

    rrc_response_port u_response_port (
      .clk               (clk),
      .rst               (unit_rst),
      .scan_en           (scan_en),
      .hold              (test_hold),
      .hold_next         (core_hold_next),
      .alive             (partitions_alive),
      .answer_valid      (answer_valid[port]),
      .answer_kind       (answer_kind[2*port+:2]),
      .answer_data       (answer_data[SEG_BITS*port+:SEG_BITS]),
      .answer_slot       (answer_slot[6*port+:6]),
      .answer_last       (answer_last[port]),
      .answer_error      (answer_error[port]),
      .answer_select     (answer_select[BANKS*port+:BANKS]),
      .bank_uncorrectable(bank_uncorrectable),
      .rsp_valid         (rsp_valid[port]),
      .rsp_ready         (rsp_ready[port]),
      .rsp_kind          (rsp_kind[port]),
      .rsp_data          (rsp_data[port]),
      .rsp_slot          (rsp_slot[port]),
      .rsp_last          (rsp_last[port]),
      .rsp_error         (rsp_error[port]),
      .rsp_credit        (rsp_credit[port])
    );
  end

  // Registers on both clocks
  logic             core_reset;
  logic             core_request;
  logic             core_write;
  logic             core_control;
  logic [3:0]       core_wdata;
  logic             core_acknowledge;
  logic [3:0]       core_rdata;
  logic             page_wait;
  logic [BANKS-1:0] inject_valid;
  logic [BANKS-1:0] inject_double;
  logic [BANKS-1:0] inject_taken;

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
    .rst                (rst),
    .apb_rst_n          (apb_rst_n),
    .request            (core_request),
    .write              (core_write),
    .control            (core_control),
    .wdata              (core_wdata),
    .acknowledge        (core_acknowledge),
    .rdata              (core_rdata),
    .in_reset           (core_reset),
    .rdata_valid        (bank_valid),
    .rdata_corrected    (bank_corrected),
    .rdata_uncorrectable(bank_uncorrectable),
    .cancel             (cancel),
    .page_wait          (page_wait),
    .inject_valid       (inject_valid),
    .inject_double      (inject_double),
    .inject_taken       (inject_taken)
  );

  // Bank slices
  logic [3:0]                 bank_scan_in [BANKS];
  logic [3:0]                 bank_scan_out [BANKS];
  logic [BANKS-1:0]           read_valid;
  logic [BANK_ADDR_BITS*BANKS-1:0] read_addr;
  logic [2*BANKS-1:0]         read_port;
  logic [BANKS-1:0]           write_due;

  rrc_bank u_bank0 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[0]),
    .scan_out           (bank_scan_out[0]),
    .alive              (bank_alive[0]),
    .wr0_valid          (bus_valid[0][0]),
    .wr0_addr           (bus_addr[0]),
    .wr0_data           (bus_data[0]),
    .wr1_valid          (bus_valid[1][0]),
    .wr1_addr           (bus_addr[1]),
    .wr1_data           (bus_data[1]),
    .wr2_valid          (bus_valid[2][0]),
    .wr2_addr           (bus_addr[2]),
    .wr2_data           (bus_data[2]),
    .wr3_valid          (bus_valid[3][0]),
    .wr3_addr           (bus_addr[3]),
    .wr3_data           (bus_data[3]),
    .wr_credit          (bank_credit[0]),
    .rd_valid           (read_valid[0]),
    .rd_addr            (read_addr[BANK_ADDR_BITS*0+:BANK_ADDR_BITS]),
    .rd_port            (read_port[2*0+:2]),
    .write_due          (write_due[0]),
    .rdata_valid        (bank_valid[0]),
    .rdata_port         (bank_port[2*0+:2]),
    .rdata              (bank_data[SEG_BITS*0+:SEG_BITS]),
    .rdata_corrected    (bank_corrected[0]),
    .rdata_uncorrectable(bank_uncorrectable[0]),
    .inject_valid       (inject_valid[0]),
    .inject_double      (inject_double[0]),
    .inject_taken       (inject_taken[0])
  );

  rrc_bank u_bank1 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[1]),
    .scan_out           (bank_scan_out[1]),
    .alive              (bank_alive[1]),
    .wr0_valid          (bus_valid[0][1]),
    .wr0_addr           (bus_addr[0]),
    .wr0_data           (bus_data[0]),
    .wr1_valid          (bus_valid[1][1]),
    .wr1_addr           (bus_addr[1]),
    .wr1_data           (bus_data[1]),
    .wr2_valid          (bus_valid[2][1]),
    .wr2_addr           (bus_addr[2]),
    .wr2_data           (bus_data[2]),
    .wr3_valid          (bus_valid[3][1]),
    .wr3_addr           (bus_addr[3]),
    .wr3_data           (bus_data[3]),
    .wr_credit          (bank_credit[1]),
    .rd_valid           (read_valid[1]),
    .rd_addr            (read_addr[BANK_ADDR_BITS*1+:BANK_ADDR_BITS]),
    .rd_port            (read_port[2*1+:2]),
    .write_due          (write_due[1]),
    .rdata_valid        (bank_valid[1]),
    .rdata_port         (bank_port[2*1+:2]),
    .rdata              (bank_data[SEG_BITS*1+:SEG_BITS]),
    .rdata_corrected    (bank_corrected[1]),
    .rdata_uncorrectable(bank_uncorrectable[1]),
    .inject_valid       (inject_valid[1]),
    .inject_double      (inject_double[1]),
    .inject_taken       (inject_taken[1])
  );

  rrc_bank u_bank2 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[2]),
    .scan_out           (bank_scan_out[2]),
    .alive              (bank_alive[2]),
    .wr0_valid          (bus_valid[0][2]),
    .wr0_addr           (bus_addr[0]),
    .wr0_data           (bus_data[0]),
    .wr1_valid          (bus_valid[1][2]),
    .wr1_addr           (bus_addr[1]),
    .wr1_data           (bus_data[1]),
    .wr2_valid          (bus_valid[2][2]),
    .wr2_addr           (bus_addr[2]),
    .wr2_data           (bus_data[2]),
    .wr3_valid          (bus_valid[3][2]),
    .wr3_addr           (bus_addr[3]),
    .wr3_data           (bus_data[3]),
    .wr_credit          (bank_credit[2]),
    .rd_valid           (read_valid[2]),
    .rd_addr            (read_addr[BANK_ADDR_BITS*2+:BANK_ADDR_BITS]),
    .rd_port            (read_port[2*2+:2]),
    .write_due          (write_due[2]),
    .rdata_valid        (bank_valid[2]),
    .rdata_port         (bank_port[2*2+:2]),
    .rdata              (bank_data[SEG_BITS*2+:SEG_BITS]),
    .rdata_corrected    (bank_corrected[2]),
    .rdata_uncorrectable(bank_uncorrectable[2]),
    .inject_valid       (inject_valid[2]),
    .inject_double      (inject_double[2]),
    .inject_taken       (inject_taken[2])
  );

  rrc_bank u_bank3 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[3]),
    .scan_out           (bank_scan_out[3]),
    .alive              (bank_alive[3]),
    .wr0_valid          (bus_valid[0][3]),
    .wr0_addr           (bus_addr[0]),
    .wr0_data           (bus_data[0]),
    .wr1_valid          (bus_valid[1][3]),
    .wr1_addr           (bus_addr[1]),
    .wr1_data           (bus_data[1]),
    .wr2_valid          (bus_valid[2][3]),
    .wr2_addr           (bus_addr[2]),
    .wr2_data           (bus_data[2]),
    .wr3_valid          (bus_valid[3][3]),
    .wr3_addr           (bus_addr[3]),
    .wr3_data           (bus_data[3]),
    .wr_credit          (bank_credit[3]),
    .rd_valid           (read_valid[3]),
    .rd_addr            (read_addr[BANK_ADDR_BITS*3+:BANK_ADDR_BITS]),
    .rd_port            (read_port[2*3+:2]),
    .write_due          (write_due[3]),
    .rdata_valid        (bank_valid[3]),
    .rdata_port         (bank_port[2*3+:2]),
    .rdata              (bank_data[SEG_BITS*3+:SEG_BITS]),
    .rdata_corrected    (bank_corrected[3]),
    .rdata_uncorrectable(bank_uncorrectable[3]),
    .inject_valid       (inject_valid[3]),
    .inject_double      (inject_double[3]),
    .inject_taken       (inject_taken[3])
  );
  // Directory
  logic [3:0] directory_scan_out;

  rrc_directory u_directory (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (bank_scan_out[3]),
    .scan_out      (directory_scan_out),
    .alive         (directory_alive),
    .req_valid     (issue_valid),
    .req_op        (issue_op),
    .req_tag       (issue_tag),
    .req_slot      (issue_slot),
    .req_tile      (issue_tile),
    .req_credit    (issue_credit),
    .rsp_valid     (desc_valid),
    .rsp_kind      (desc_kind),
    .rsp_slot      (desc_slot),
    .rsp_last      (desc_last),
    .rsp_error     (desc_error),
    .rsp_credit    (rsp_credit),
    .rd_valid      (read_valid),
    .rd_addr       (read_addr),
    .rd_port       (read_port),
    .write_due     (write_due),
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
    .revoke_kept   (revoke_kept),
    .page_wait     (page_wait)
  );

  // Chain the partitions in series
  assign bank_scan_in[0] = scan_in[3:0];
  assign bank_scan_in[1] = bank_scan_out[0];
  assign bank_scan_in[2] = bank_scan_out[1];
  assign bank_scan_in[3] = bank_scan_out[2];

  // Gate the chain outputs with test_mode, since the stitched flops would
  // otherwise drive scan_out in functional operation
  assign scan_out = {1'b0, directory_scan_out & {4{test_mode}}};

  // The write-port units count tiles and beats from wrN_length, so wrN_tile
  // and wrN_last carry nothing that they need
  logic unused_inputs;

  assign unused_inputs = ^{wr0_tile, wr1_tile, wr2_tile, wr3_tile,
                           wr0_last, wr1_last, wr2_last, wr3_last,
                           apb_paddr[1:0], scan_in[4], apb_port_hold,
                           apb_hold_next, core_port_hold};

endmodule
