// Hauerite-RRC top-level testbench
`timescale 1ns / 1ps

module rrc_tb;
  import rrc_ref_model_pkg::*;
  import rrc_agents_pkg::*;

  // Clocks, resets and test pins
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;
  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  // Write ports
  logic wr_valid[PORTS];
  logic wr_ready[PORTS];
  logic [255:0] wr_data[PORTS];
  logic [15:0] wr_tag[PORTS];
  logic [4:0] wr_tile[PORTS];
  logic [3:0] wr_length[PORTS];
  logic wr_last[PORTS];

  // Request ports
  logic req_valid[PORTS];
  logic req_ready[PORTS];
  logic [1:0] req_op[PORTS];
  logic [15:0] req_tag[PORTS];
  logic [5:0] req_slot[PORTS];
  logic [4:0] req_tile[PORTS];

  // Response ports
  logic rsp_valid[PORTS];
  logic rsp_ready[PORTS];
  logic [1:0] rsp_kind[PORTS];
  logic [255:0] rsp_data[PORTS];
  logic [5:0] rsp_slot[PORTS];
  logic rsp_last[PORTS];
  logic rsp_error[PORTS];

  // APB
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rrc_top dut (
    .clk          (clk),
    .apb_clk      (apb_clk),
    .rst_n        (rst_n),
    .apb_rst_n    (apb_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .wr0_valid    (wr_valid[0]),
    .wr0_ready    (wr_ready[0]),
    .wr0_data     (wr_data[0]),
    .wr0_tag      (wr_tag[0]),
    .wr0_tile     (wr_tile[0]),
    .wr0_length   (wr_length[0]),
    .wr0_last     (wr_last[0]),
    .wr1_valid    (wr_valid[1]),
    .wr1_ready    (wr_ready[1]),
    .wr1_data     (wr_data[1]),
    .wr1_tag      (wr_tag[1]),
    .wr1_tile     (wr_tile[1]),
    .wr1_length   (wr_length[1]),
    .wr1_last     (wr_last[1]),
    .wr2_valid    (wr_valid[2]),
    .wr2_ready    (wr_ready[2]),
    .wr2_data     (wr_data[2]),
    .wr2_tag      (wr_tag[2]),
    .wr2_tile     (wr_tile[2]),
    .wr2_length   (wr_length[2]),
    .wr2_last     (wr_last[2]),
    .wr3_valid    (wr_valid[3]),
    .wr3_ready    (wr_ready[3]),
    .wr3_data     (wr_data[3]),
    .wr3_tag      (wr_tag[3]),
    .wr3_tile     (wr_tile[3]),
    .wr3_length   (wr_length[3]),
    .wr3_last     (wr_last[3]),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_op      (req_op[0]),
    .req0_tag     (req_tag[0]),
    .req0_slot    (req_slot[0]),
    .req0_tile    (req_tile[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_op      (req_op[1]),
    .req1_tag     (req_tag[1]),
    .req1_slot    (req_slot[1]),
    .req1_tile    (req_tile[1]),
    .req2_valid   (req_valid[2]),
    .req2_ready   (req_ready[2]),
    .req2_op      (req_op[2]),
    .req2_tag     (req_tag[2]),
    .req2_slot    (req_slot[2]),
    .req2_tile    (req_tile[2]),
    .req3_valid   (req_valid[3]),
    .req3_ready   (req_ready[3]),
    .req3_op      (req_op[3]),
    .req3_tag     (req_tag[3]),
    .req3_slot    (req_slot[3]),
    .req3_tile    (req_tile[3]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_ready   (rsp_ready[0]),
    .rsp0_kind    (rsp_kind[0]),
    .rsp0_data    (rsp_data[0]),
    .rsp0_slot    (rsp_slot[0]),
    .rsp0_last    (rsp_last[0]),
    .rsp0_error   (rsp_error[0]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_ready   (rsp_ready[1]),
    .rsp1_kind    (rsp_kind[1]),
    .rsp1_data    (rsp_data[1]),
    .rsp1_slot    (rsp_slot[1]),
    .rsp1_last    (rsp_last[1]),
    .rsp1_error   (rsp_error[1]),
    .rsp2_valid   (rsp_valid[2]),
    .rsp2_ready   (rsp_ready[2]),
    .rsp2_kind    (rsp_kind[2]),
    .rsp2_data    (rsp_data[2]),
    .rsp2_slot    (rsp_slot[2]),
    .rsp2_last    (rsp_last[2]),
    .rsp2_error   (rsp_error[2]),
    .rsp3_valid   (rsp_valid[3]),
    .rsp3_ready   (rsp_ready[3]),
    .rsp3_kind    (rsp_kind[3]),
    .rsp3_data    (rsp_data[3]),
    .rsp3_slot    (rsp_slot[3]),
    .rsp3_last    (rsp_last[3]),
    .rsp3_error   (rsp_error[3]),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int watchdog_ns;

  // Bench state
  rrc_ref_model model;
  rrc_board board;
  rrc_producer producers[PORTS];
  rrc_fetch_unit fetch[PORTS];
  longint edges;
  longint apb_edges;
  bit checks_on;
  bit auto_poll;
  bit finished;
  int phase;

  // Reset tracking
  bit core_in_reset;
  longint fall_edge;
  longint rise_edge;
  bit rise_pending;
  bit [7:0] ready_seen;
  longint apb_fall_edge;

  // Samples taken between edges
  logic s_wr_ready[PORTS];
  logic s_req_ready[PORTS];
  logic s_rsp_valid[PORTS];
  logic [1:0] s_rsp_kind[PORTS];
  logic [255:0] s_rsp_data[PORTS];
  logic [5:0] s_rsp_slot[PORTS];
  logic s_rsp_last[PORTS];
  logic s_rsp_error[PORTS];
  logic h_rsp_valid[PORTS];
  logic h_rsp_taken[PORTS];
  logic [1:0] h_rsp_kind[PORTS];
  logic [255:0] h_rsp_data[PORTS];
  logic [5:0] h_rsp_slot[PORTS];
  logic h_rsp_last[PORTS];
  logic h_rsp_error[PORTS];

  // Transfer counts
  longint write_beats;
  longint read_segments;
  longint last_progress;
  bit measuring;
  longint window_edges;
  longint window_moves;
  longint window_writes;
  longint window_stalls;
  longint window_idle;
  int stall_limit;

  // APB access record
  longint apb_setup_edge;
  longint apb_done_edge;

  // Report a bench failure
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void note(string message);
    $display("[edge %0d] %s", edges, message);
  endfunction

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 0;
    forever begin
      #(low_ps * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  // Give apb_clk a phase unrelated to clk, and let a test stop it
  bit apb_clock_stopped;

  initial begin
    apb_clk = 0;
    #3.217ns;
    forever begin
      if (apb_clock_stopped) wait (!apb_clock_stopped);
      #5ns;
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk) edges <= edges + 1;
  always @(posedge apb_clk) apb_edges <= apb_edges + 1;

  // Print what every port is waiting for
  function automatic void dump_state();
    foreach (producers[p]) begin
      $display("  producer %0d: valid %0b ready %0b tile %0d beat %0d rows %0d", p, wr_valid[p], s_wr_ready[p],
               producers[p].tile, producers[p].beat, producers[p].rows_done);
      $display("  fetch %0d: valid %0b ready %0b queued %0d sent %0d held %0d polls %0d, rsp valid %0b ready %0b, model outstanding %0d",
               p, req_valid[p], s_req_ready[p], fetch[p].to_send.size(), fetch[p].sent.size(), fetch[p].held.size(),
               fetch[p].polls.size(), s_rsp_valid[p], rsp_ready[p], model.outstanding(p));
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (model.binding[s] != null) begin
        if (model.binding[s].gone_time < 0)
          $display("  slot %0d: %s counts %0d %0d %0d %0d", s, model.binding[s].name(), model.count[0][s], model.count[1][s],
                   model.count[2][s], model.count[3][s]);
      end
    end
  endfunction

  // Finish the run
  task automatic finish_run();
    if (finished) return;
    finished = 1;
    note($sformatf("rows written %0d, sealed %0d, evicted %0d, cancelled %0d, beats %0d, segments checked %0d, answers %0d",
                   model.rows_completed, model.rows_sealed, model.rows_evicted, model.rows_cancelled, model.beats_accepted,
                   model.segments_checked, model.answers_checked));
    note($sformatf("acquires that could hit or miss: %0d missed; slots seen reused: %0d", model.free_misses, model.slot_reuses));
    if (model.errors == 0) begin
      note($sformatf("test=%s seed=%0d edges=%0d", test_name, seed, edges));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s seed=%0d with %0d failures", test_name, seed, model.errors);
    end
    $finish;
  endtask

  // Stop on a hang
  task automatic watchdog();
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  endtask

  // Sample, check and drive the core ports between edges
  always @(negedge clk) begin
    longint next_edge;
    rrc_outcome outcome;
    bit pending;
    int fires;
    int transfers;

    next_edge = edges + 1;
    model.now = next_edge;

    // Follow the core reset. A transfer taken up to the third edge after
    // rst_n falls is lost, so a short pulse is followed until that edge.
    if (!rst_n || (core_in_reset && edges < fall_edge + 2)) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        model.core_reset();
        board.clear();
      end
      foreach (producers[p]) producers[p].core_reset();
      foreach (fetch[p]) fetch[p].core_reset();
    end else if (core_in_reset) begin
      core_in_reset = 0;
      model.core_release();
      rise_pending = 1;
      ready_seen = 0;
    end

    // Sample the outputs driven since the last edge
    foreach (s_wr_ready[p]) begin
      s_wr_ready[p] = wr_ready[p];
      s_req_ready[p] = req_ready[p];
      s_rsp_valid[p] = rsp_valid[p];
      s_rsp_kind[p] = rsp_kind[p];
      s_rsp_data[p] = rsp_data[p];
      s_rsp_slot[p] = rsp_slot[p];
      s_rsp_last[p] = rsp_last[p];
      s_rsp_error[p] = rsp_error[p];
    end

    if (checks_on) begin
      // Check for unknown values and scan outputs
      foreach (s_wr_ready[p]) begin
        if ($isunknown({s_wr_ready[p], s_req_ready[p], s_rsp_valid[p]})) fail($sformatf("unknown ready or valid on port %0d", p));
        if (s_rsp_valid[p] === 1'b1 && $isunknown({s_rsp_kind[p], s_rsp_slot[p], s_rsp_last[p], s_rsp_error[p], s_rsp_data[p]}))
          fail($sformatf("unknown field on rsp%0d while valid", p));
      end
      if (!test_mode && scan_out !== 5'b0) fail($sformatf("scan_out is %b in functional operation", scan_out));
      if (test_mode && $isunknown(scan_out)) fail($sformatf("scan_out is %b in test mode", scan_out));

      // Check the ports in core reset
      if (!rst_n && edges >= fall_edge + (test_mode ? 0 : 2)) begin
        foreach (s_wr_ready[p]) begin
          if (s_wr_ready[p] || s_req_ready[p] || s_rsp_valid[p])
            fail($sformatf("port %0d: ready or valid high %0d edges after rst_n fell (wr %0b req %0b rsp %0b)", p,
                           edges - fall_edge + 1, s_wr_ready[p], s_req_ready[p], s_rsp_valid[p]));
        end
      end

      // Check that the readies rise after the core reset
      if (rise_pending) begin
        foreach (s_wr_ready[p]) begin
          if (s_wr_ready[p]) ready_seen[p] = 1;
          if (s_req_ready[p]) ready_seen[4 + p] = 1;
        end
        if (edges >= rise_edge + 7) begin
          if (ready_seen != 8'hff) fail($sformatf("readies %b not all high within 8 cycles of rst_n rising", ready_seen));
          rise_pending = 0;
        end
      end

      // Check that an answer on offer is held until taken
      if (rst_n && !core_in_reset) begin
        foreach (s_rsp_valid[p]) begin
          if (h_rsp_valid[p] && !h_rsp_taken[p]) begin
            if (s_rsp_valid[p] !== 1'b1 || s_rsp_kind[p] !== h_rsp_kind[p] || s_rsp_slot[p] !== h_rsp_slot[p] ||
                s_rsp_last[p] !== h_rsp_last[p] || s_rsp_error[p] !== h_rsp_error[p] || s_rsp_data[p] !== h_rsp_data[p])
              fail($sformatf("rsp%0d dropped or changed an answer before it was taken", p));
          end
        end
      end
    end

    // Decide the inputs for the next edge
    if (!core_in_reset && rst_n) begin
      foreach (producers[p]) producers[p].step(next_edge);
      foreach (fetch[p]) fetch[p].step(next_edge);
    end else begin
      foreach (producers[p]) producers[p].step_reset(next_edge);
      foreach (fetch[p]) fetch[p].step_reset();
    end
    foreach (producers[p]) begin
      wr_valid[p] = producers[p].valid;
      if (producers[p].valid) begin
        wr_data[p] = producers[p].beat_data();
        wr_tag[p] = producers[p].plan.tag;
        wr_tile[p] = producers[p].tile[4:0];
        wr_length[p] = producers[p].row.length[producers[p].tile][3:0];
        wr_last[p] = producers[p].beat_last();
      end
      req_valid[p] = fetch[p].valid;
      if (fetch[p].valid) begin
        req_op[p] = fetch[p].current.op;
        req_tag[p] = fetch[p].current.tag;
        req_slot[p] = fetch[p].current.slot[5:0];
        req_tile[p] = fetch[p].current.tile[4:0];
      end
      rsp_ready[p] = fetch[p].ready;
    end

    // Record the transfers of the next edge
    fires = 0;
    transfers = 0;
    foreach (producers[p]) begin
      if (wr_valid[p] && s_wr_ready[p] === 1'b1) begin
        producers[p].transfer(next_edge);
        write_beats++;
        fires++;
        if (producers[p].completed.size() > 0) begin
          if (auto_poll && fetch[p].auto_mode) fetch[p].poll(producers[p].completed[0], next_edge);
          producers[p].completed.delete();
        end
      end
      if (req_valid[p] && s_req_ready[p] === 1'b1) begin
        model.accept_request(p, req_op[p], req_tag[p], int'(req_slot[p]), int'(req_tile[p]));
        fetch[p].transfer(next_edge);
        transfers++;
      end
      h_rsp_valid[p] = s_rsp_valid[p];
      h_rsp_taken[p] = s_rsp_valid[p] && rsp_ready[p];
      h_rsp_kind[p] = s_rsp_kind[p];
      h_rsp_data[p] = s_rsp_data[p];
      h_rsp_slot[p] = s_rsp_slot[p];
      h_rsp_last[p] = s_rsp_last[p];
      h_rsp_error[p] = s_rsp_error[p];
      if (s_rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
        outcome = model.answer(p, s_rsp_kind[p], s_rsp_data[p], s_rsp_slot[p], s_rsp_last[p], s_rsp_error[p]);
        if (!core_in_reset) fetch[p].answered(outcome, s_rsp_kind[p], s_rsp_slot[p], s_rsp_error[p], next_edge);
        transfers++;
        if (s_rsp_kind[p] == KIND_SEGMENT) begin
          read_segments++;
          fires++;
        end
      end
    end

    // Count moves through the banks
    if (measuring) begin
      window_edges++;
      window_moves += fires;
      foreach (producers[p]) begin
        if (!wr_valid[p]) window_idle++;
        else if (s_wr_ready[p] !== 1'b1) window_stalls++;
        else window_writes++;
      end
    end

    // Catch a hang of the core ports
    pending = 0;
    foreach (producers[p]) if (producers[p].valid || fetch[p].outstanding() > 0) pending = 1;
    if (fires > 0 || transfers > 0) begin
      last_progress = next_edge;
    end else if (pending && rst_n && !core_in_reset && stall_limit > 0 && next_edge - last_progress > stall_limit) begin
      fail($sformatf("no transfer on any core port for %0d cycles with work outstanding", stall_limit));
      dump_state();
      finish_run();
    end
  end

  // Check the APB outputs in APB reset
  always @(negedge apb_clk) begin
    if (checks_on && !apb_rst_n && apb_edges >= apb_fall_edge + 1) begin
      if (apb_pready !== 1'b0 || apb_prdata !== 32'b0)
        fail($sformatf("apb_pready %b apb_prdata 0x%08h while apb_rst_n is low", apb_pready, apb_prdata));
    end
    if (checks_on && apb_rst_n && $isunknown({apb_pready, apb_pslverr})) fail("unknown apb_pready or apb_pslverr");
  end

  // Check that PRDATA moves only as PREADY rises
  logic        last_pready;
  logic [31:0] last_prdata;

  always @(negedge apb_clk) begin
    if (checks_on && apb_rst_n && apb_prdata !== last_prdata && !(apb_pready === 1'b1 && last_pready === 1'b0))
      fail($sformatf("apb_prdata moved from 0x%08h to 0x%08h outside a rise of apb_pready", last_prdata, apb_prdata));
    last_pready = apb_pready;
    last_prdata = apb_prdata;
  end

  // One APB transfer, driven between apb_clk edges
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits, output bit abandoned,
                            input bit keep = 0);
    if (!(apb_psel && apb_penable)) @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1;
    apb_penable = 0;
    apb_setup_edge = edges;
    rdata = 0;
    slverr = 0;
    waits = 0;
    abandoned = 0;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      if (!apb_rst_n) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_done_edge = edges;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to 0x%03h got no PREADY in 64 cycles", address));
        abandoned = 1;
        break;
      end
      @(negedge apb_clk);
    end
    if (abandoned) begin
      apb_psel = 0;
      apb_penable = 0;
      return;
    end
    @(negedge apb_clk);
    if (!keep) begin
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  function automatic bit register_mapped(logic [11:0] address);
    return address[11:2] == 10'h000 || address[11:2] == 10'h001 || address[11:2] == 10'h004 || address[11:2] == 10'h005;
  endfunction

  function automatic bit register_fast(logic [11:0] address);
    return address[11:2] == 10'h000 || address[11:2] == 10'h001;
  endfunction

  // Check the handshake timing and error of an access outside any reset
  function automatic void check_access(logic [11:0] address, bit write, logic [31:0] rdata, bit slverr, int waits);
    string what;
    what = $sformatf("APB %s 0x%03h", write ? "write" : "read", address);
    if (!register_mapped(address)) begin
      if (!slverr) fail($sformatf("%s: unmapped address without PSLVERR", what));
      if (rdata !== 32'b0) fail($sformatf("%s: unmapped address returned PRDATA 0x%08h", what, rdata));
      if (waits > 10) fail($sformatf("%s: unmapped access took %0d wait cycles", what, waits));
    end else begin
      if (slverr) fail($sformatf("%s: PSLVERR on a mapped register", what));
      if (register_fast(address)) begin
        if (waits != 0) fail($sformatf("%s: %0d wait cycles, expected PREADY in the first access cycle", what, waits));
      end else if (waits < 4 || waits > 10) begin
        fail($sformatf("%s: PREADY after %0d wait cycles, expected 4 to 10", what, waits));
      end
    end
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    int waits;
    bit abandoned;
    apb_access(address, 0, 32'b0, value, slverr, waits, abandoned);
    if (abandoned) fail($sformatf("APB read 0x%03h abandoned", address));
    else check_access(address, 0, value, slverr, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit abandoned;
    apb_access(address, 1, value, rdata, slverr, waits, abandoned);
    if (abandoned) fail($sformatf("APB write 0x%03h abandoned", address));
    else check_access(address, 1, rdata, slverr, waits);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
  endtask

  // Check STATUS against the model once the core side is quiet
  task automatic check_status(input string what);
    logic [31:0] value;
    bit cancel_free;
    reg_read(ADDR_STATUS, value);
    if (value[31:4] !== 0) fail($sformatf("%s: STATUS reserved bits set (0x%08h)", what, value));
    if (value[STATUS_PAGE_WAIT] !== 1'b0) fail($sformatf("%s: STATUS.PAGE_WAIT set with no producer waiting", what));
    if (value[1:0] !== model.status_must[1:0])
      fail($sformatf("%s: STATUS ECC bits %b, expected %b", what, value[1:0], model.status_must[1:0]));
    cancel_free = model.cancel_possible_after(model.cancel_clear_time);
    if (model.status_must[STATUS_ROW_CANCEL] && !value[STATUS_ROW_CANCEL]) fail($sformatf("%s: STATUS.ROW_CANCEL clear after a row was cancelled", what));
    if (!cancel_free && value[STATUS_ROW_CANCEL]) fail($sformatf("%s: STATUS.ROW_CANCEL set, but every row was sealed", what));
    note($sformatf("%s: STATUS 0x%08h", what, value));
  endtask

  // Wait helpers
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_item(rrc_item item, int limit = 3000);
    int waited;
    waited = 0;
    while (!item.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port request op %0d got no complete answer in %0d cycles", item.op, limit));
        finish_run();
      end
    end
  endtask

  task automatic request(input int port, input logic [1:0] op, input logic [15:0] tag, input int slot, input int tile, output rrc_item item);
    item = fetch[port].send(op, tag, slot, tile, PURPOSE_TEST);
    wait_item(item);
  endtask

  // Poll with acquire until the row is sealed
  task automatic acquire_until_hit(input int port, input logic [15:0] tag, output rrc_item item, input int limit = 4000);
    longint started;
    started = edges;
    forever begin
      request(port, OP_ACQUIRE, tag, 0, 0, item);
      if (item.hit) return;
      if (edges - started > limit) begin
        fail($sformatf("port %0d: tag 0x%04h not sealed after %0d cycles of polling", port, tag, limit));
        return;
      end
      wait_edges(4);
    end
  endtask

  // Write one row from a producer and wait for its last beat
  task automatic write_row(input int producer, input rrc_plan plan, input int limit = 4000);
    int done_before;
    longint started;
    done_before = producers[producer].rows_done + producers[producer].plans.size() + (producers[producer].row != null ? 1 : 0);
    producers[producer].plans.push_back(plan);
    started = edges;
    while (producers[producer].rows_done <= done_before) begin
      @(posedge clk);
      if (edges - started > limit) begin
        fail($sformatf("producer %0d: row not accepted in %0d cycles", producer, limit));
        finish_run();
      end
    end
  endtask

  function automatic rrc_plan make_plan(int producer, int mode);
    rrc_plan plan;
    plan = new(board.take_tag());
    plan.fill(producers[producer].random, mode);
    return plan;
  endfunction

  // Traffic control
  task automatic start_traffic(int mode);
    auto_poll = 1;
    foreach (producers[p]) begin
      producers[p].length_mode = mode;
      producers[p].auto_rows = 1;
      producers[p].paused = 0;
      fetch[p].auto_mode = 1;
      fetch[p].share = 1;
    end
  endtask

  // Finish the rows, release every reference and wait for quiet ports
  task automatic drain(input int limit = 20000);
    longint started;
    bit quiet;
    foreach (producers[p]) producers[p].auto_rows = 0;
    started = edges;
    forever begin
      quiet = 1;
      foreach (producers[p]) if (producers[p].busy() || producers[p].valid) quiet = 0;
      foreach (fetch[p]) begin
        fetch[p].share = 0;
        fetch[p].keep_references = 0;
        fetch[p].ready_low = 0;
        foreach (fetch[p].held[i]) fetch[p].held[i].reads_left = 0;
        if (fetch[p].held.size() > 0 || !fetch[p].quiet()) quiet = 0;
      end
      if (quiet) break;
      @(posedge clk);
      if (edges - started > limit) begin
        fail($sformatf("ports not quiet %0d cycles after the traffic stopped", limit));
        finish_run();
      end
    end
    foreach (fetch[p]) fetch[p].auto_mode = 0;
    auto_poll = 0;
    wait_edges(40);
  endtask

  // Core reset with its edges recorded
  task automatic core_reset_assert(real phase);
    @(posedge clk);
    #(phase * period_ns * 1ns);
    rst_n = 0;
    fall_edge = edges + 1;
  endtask

  task automatic core_reset_release(real phase);
    @(posedge clk);
    #(phase * period_ns * 1ns);
    rst_n = 1;
    rise_edge = edges + 1;
  endtask

  // Both resets at power-up
  task automatic power_up();
    rst_n = 0;
    apb_rst_n = 0;
    fall_edge = 0;
    apb_fall_edge = 0;
    repeat (12) @(posedge clk);
    repeat (3) @(posedge apb_clk);
    #1.3ns;
    apb_rst_n = 1;
    core_reset_release(0.37);
    checks_on = 1;
    repeat (6) @(posedge apb_clk);
    note("out of reset");
  endtask

  // Poll once more for every written row that was never seen sealed
  task automatic final_polls();
    rrc_item item;
    rrc_item gone[$];
    rrc_row row;
    int lost;
    int checked;
    lost = 0;
    checked = 0;
    for (int i = 0; i < model.all_rows.size(); i++) begin
      row = model.all_rows[i];
      if (row.epoch != model.epoch || row.last_time < 0 || row.first_hit >= 0 || row.gone_time >= 0) continue;
      checked++;
      request(0, OP_ACQUIRE, row.tag, 0, 0, item);
      if (item.hit) begin
        request(0, OP_RELEASE, 0, item.answer_slot, 0, item);
      end else if (model.must_be_present(row)) begin
        fail($sformatf("%s was written, never sealed, and the ring cannot have reached it", row.name()));
        lost++;
      end
    end
    note($sformatf("final polls: %0d rows not seen sealed during traffic, %0d lost", checked, lost));

    // Rows known to have left the cache must miss, from any port
    for (int i = 0; i < model.all_rows.size(); i++) begin
      row = model.all_rows[i];
      if (row.epoch != model.epoch || row.gone_time < 0 || !model.by_tag.exists(row.tag)) continue;
      if (model.by_tag[row.tag] != row) continue;
      gone.push_back(fetch[gone.size() % PORTS].send(OP_ACQUIRE, row.tag, 0, 0, PURPOSE_TEST));
    end
    foreach (gone[i]) wait_item(gone[i]);
    foreach (gone[i]) if (gone[i].hit) request(i % PORTS, OP_RELEASE, 0, gone[i].answer_slot, 0, item);
    note($sformatf("final polls: %0d rows known to have left the cache acquired again", gone.size()));
  endtask

  // Print the traffic so far
  task automatic report_traffic(input string what);
    note($sformatf("%s: beats %0d, segments %0d, rows written %0d, sealed %0d, evicted %0d, hits %0d, misses %0d",
                   what, write_beats, read_segments, model.rows_completed, model.rows_sealed, model.rows_evicted,
                   model.hits, model.misses));
  endtask

  // Largest latency of uncontended reads, one port at a time
  task automatic latency_phase();
    rrc_plan plan;
    rrc_item item;
    rrc_item poll_item;
    int slot;
    int latency;
    int worst;
    int best;
    int other;
    int tiles[6] = '{0, 1, 17, 16, 31, 5};
    plan = make_plan(0, LENGTHS_ANY);
    write_row(0, plan);
    acquire_until_hit(0, plan.tag, poll_item);
    slot = poll_item.answer_slot;
    wait_edges(30);
    worst = 0;
    best = 1000;
    other = 0;
    for (int p = 0; p < PORTS; p++) begin
      request(p, OP_ACQUIRE, plan.tag, 0, 0, item);
      if (!item.hit) fail($sformatf("port %0d: acquire of a held row missed in the quiet phase", p));
      latency = int'(item.time_first - item.time_in);
      if (latency > other) other = latency;
      wait_edges(5);
      foreach (tiles[k]) begin
        request(p, OP_READ, 0, slot, tiles[k], item);
        latency = int'(item.time_first - item.time_in);
        if (item.kind != KIND_SEGMENT) fail($sformatf("port %0d: quiet read of tile %0d did not return segments", p, tiles[k]));
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
        wait_edges(5);
      end
      request(p, OP_RELEASE, 0, slot, 0, item);
      latency = int'(item.time_first - item.time_in);
      if (latency > other) other = latency;
      wait_edges(5);
    end
    request(0, OP_RELEASE, 0, slot, 0, item);
    note($sformatf("uncontended read latency %0d to %0d cycles, acquire and release up to %0d cycles", best, worst, other));
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 10) fail($sformatf("uncontended read latency %0d cycles exceeds the limit of 10", worst));
    if (other > 10) fail($sformatf("uncontended acquire or release answer took %0d cycles, over 10", other));
  endtask

  // Read a slot, let the ring give it to a new row, then read that row
  // through the same half. Port 0 does nothing in between, so any half header
  // it kept from the old row would show as wrong data. Port 1 finds the new
  // row. In the first round port 0 sends its acquire and read back to back,
  // so that the read meets the acquire that must clear the kept half. In the
  // second round rsp0 is held not ready until op 3 answers fill its response
  // path, so that the acquire, another op 3 and the read wait in the port's
  // request queue, and the read is not the first request of an idle port.
  task automatic slot_reuse_check(input int rounds);
    rrc_item item;
    rrc_item first_read;
    rrc_row old_row;
    int held_answers;
    int slot;
    int hit_slot;
    int tile;
    int tries;
    bit found;
    bit tried[logic [15:0]];
    logic [15:0] tag;
    longint started;
    fetch[0].auto_mode = 0;
    fetch[0].polls.delete();
    fetch[0].poll_due.delete();
    fetch[0].poll_busy.delete();
    do begin
      while (fetch[0].outstanding() > 0) @(posedge clk);
      foreach (fetch[0].held[i]) item = fetch[0].send(OP_RELEASE, 0, fetch[0].held[i].slot, 0, PURPOSE_WORK);
      fetch[0].held.delete();
    end while (fetch[0].outstanding() > 0);
    for (int round = 0; round < rounds; round++) begin

      // Read one tile of a recent row and release it
      found = 0;
      started = edges;
      while (!found) begin
        wait_edges(8);
        if (board.recent_tag.size() == 0) continue;
        request(0, OP_ACQUIRE, board.recent_tag[board.recent_tag.size() - 1], 0, 0, item);
        found = item.hit;
        if (edges - started > 4000) begin
          fail("no recent row to start the slot reuse check");
          return;
        end
      end
      slot = item.answer_slot;
      old_row = model.binding[slot];
      tile = fetch[0].random.range(0, TILES - 1);
      request(0, OP_READ, 0, slot, tile, item);
      request(0, OP_RELEASE, 0, slot, 0, item);

      // Acquire new rows until one lands in the same slot
      found = 0;
      tries = 0;
      started = edges;
      while (!found) begin
        if (edges - started > 8000) begin
          fail($sformatf("slot %0d was not given to a new row within 8000 cycles (%0d rows tried)", slot, tries));
          return;
        end
        tag = 0;
        foreach (board.recent_tag[i]) if (!tried.exists(board.recent_tag[i])) tag = board.recent_tag[i];
        if (tag == 0) begin
          wait_edges(8);
          continue;
        end
        tried[tag] = 1;
        tries++;
        request(1, OP_ACQUIRE, tag, 0, 0, item);
        if (!item.hit) continue;
        hit_slot = item.answer_slot;
        if (hit_slot == slot && model.binding[slot] != old_row) begin
          if (round == 0) begin
            item = fetch[0].send(OP_ACQUIRE, tag, 0, 0, PURPOSE_TEST);
            first_read = fetch[0].send(OP_READ, 0, slot, (tile / 16) * 16 + fetch[0].random.range(0, 15), PURPOSE_TEST);
          end else begin
            fetch[0].ready_low = 1;
            held_answers = fetch[0].answers;
            for (int k = 0; k <= RESPONSE_ANSWERS; k++) void'(fetch[0].send(OP_RESERVED, 0, 0, 0, PURPOSE_TEST));
            item = fetch[0].send(OP_ACQUIRE, tag, 0, 0, PURPOSE_TEST);
            void'(fetch[0].send(OP_RESERVED, 0, 0, 0, PURPOSE_TEST));
            first_read = fetch[0].send(OP_READ, 0, slot, (tile / 16) * 16 + fetch[0].random.range(0, 15), PURPOSE_TEST);
            wait_edges(60);
            if (fetch[0].answers != held_answers) fail("rsp0 handed out an answer while not ready");
            if (!first_read.sent) fail("port 0: the read behind the held answers was not taken");
            fetch[0].ready_low = 0;
          end
          wait_item(first_read);
          if (!item.hit || item.answer_slot != slot) fail($sformatf("port 0: acquire of tag 0x%04h did not hit slot %0d as port 1's did", tag, slot));
          request(0, OP_READ, 0, slot, tile, item);
          request(0, OP_RELEASE, 0, slot, 0, item);
          found = 1;
        end
        request(1, OP_RELEASE, 0, hit_slot, 0, item);
      end
      note($sformatf("slot %0d reused by a new row after %0d cycles and read through the same half", slot, edges - started));
    end
    fetch[0].auto_mode = 1;
  endtask

  // Sustained traffic from every producer and fetch unit
  task automatic test_workload(bit mixed);
    real rate;
    power_up();
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    board.capacity = 4;
    foreach (fetch[p]) begin
      fetch[p].max_held = 3;
      fetch[p].read_percent = 50;
      fetch[p].reads_min = 2;
      fetch[p].reads_max = 8;
      fetch[p].hold_min = 50;
      fetch[p].hold_max = 200;
      fetch[p].max_outstanding = 6;
      fetch[p].poll_interval = 8;
      fetch[p].ready_percent = mixed ? 70 : 100;
      producers[p].gap_percent = mixed ? 10 : 0;
    end
    start_traffic(mixed ? LENGTHS_ANY : LENGTHS_MIXED);
    wait_edges(800);
    report_traffic("ramp");
    if (!mixed) begin
      measuring = 1;
      wait_edges(3000);
      measuring = 0;
      rate = real'(window_moves) / real'(window_edges);
      note($sformatf("steady window: %0d beats and %0d segments in %0d cycles, producers stalled %0d and idle %0d port cycles",
                     window_writes, window_moves - window_writes, window_edges, window_stalls, window_idle));
      $display("FIGURE segments_per_cycle %0.3f", rate);
      // Leave the 3.95 bar to the sign-off goal on this figure, so that a
      // throughput miss does not stop the mutant and coverage runs.
      if (rate < 3.95) note($sformatf("throughput %0.3f segments a cycle is below the goal of 3.95", rate));
    end else begin
      repeat (2) begin
        wait_edges(1000);
        reg_expect(ADDR_STATUS, 32'b0, 32'hffff_fff3, "STATUS under traffic");
      end
      slot_reuse_check(2);
    end
    report_traffic("traffic");
    drain();
    final_polls();
    if (!mixed) latency_phase();
    foreach (fetch[p]) note($sformatf("port %0d: %0d requests, %0d segments, poll hits %0d misses %0d, shared hits %0d misses %0d, slot reuse reads %0d",
                                      p, fetch[p].requests, fetch[p].segments, fetch[p].poll_hits, fetch[p].poll_misses,
                                      fetch[p].share_hits, fetch[p].share_misses, fetch[p].reuse_reads));
    check_status("end of traffic");
    reg_expect(ADDR_CONTROL, 32'b0, 32'hffff_ffff, "CONTROL");
    $display("FIGURE cycles %0d", edges);
  endtask

  // Keep the ports from first_port on reading until told to stop
  bit streaming;
  int stream_slot;
  int stream_tiles[$];

  task automatic stream_reads(input int first_port = 0);
    rrc_item item;
    int pick;
    pick = 0;
    while (streaming) begin
      for (int p = first_port; p < PORTS; p++) begin
        if (fetch[p].outstanding() < 4) begin
          item = fetch[p].send(OP_READ, 0, stream_slot, stream_tiles[pick % stream_tiles.size()], PURPOSE_TEST);
          pick++;
        end
      end
      @(posedge clk);
    end
    for (int p = first_port; p < PORTS; p++) while (fetch[p].outstanding() > 0) @(posedge clk);
  endtask

  // Write a row of one-segment tiles on producer k and hold its last beat in
  // bank 3 behind reads of reader_slot from ports 1 to 3. Tile t of such a
  // row lies in bank t mod 4, and a next row, when given, starts in bank 0
  // and must not wait for the held beat. Port 0 polls the row meanwhile; a
  // hit must already read back the held beat.
  task automatic hold_last_beat(input int k, input int reader_slot, input rrc_plan next);
    rrc_plan row_plan;
    rrc_item item;
    int rows_before;
    int polls;
    bit sealed;
    longint last_edge;
    longint waited;

    // Stop before the last beat and let the queues drain
    row_plan = make_plan(k, LENGTHS_ONE);
    producers[k].pause_tile = TILES - 1;
    producers[k].plans.push_back(row_plan);
    while (producers[k].row == null || producers[k].tile != TILES - 1) @(posedge clk);
    wait_edges(40);

    // Hold bank 3, then send the last beat
    stream_tiles = '{3, 7, 11, 15};
    stream_slot = reader_slot;
    streaming = 1;
    fork
      stream_reads(1);
    join_none
    wait_edges(30);
    if (next != null) producers[k].plans.push_back(next);
    rows_before = producers[k].rows_done;
    producers[k].pause_tile = -1;
    while (producers[k].rows_done == rows_before) @(posedge clk);
    last_edge = edges;

    // The next row's first beat needs no wait
    if (next != null) begin
      while (!model.by_tag.exists(next.tag) || model.by_tag[next.tag].first_time < last_edge) begin
        @(posedge clk);
        if (edges - last_edge > 200) break;
      end
      waited = edges - last_edge;
      note($sformatf("producer %0d: next row began %0d cycles after the last beat of the row before", k, waited));
      if (waited > 12)
        fail($sformatf("producer %0d: first beat of the next row waited %0d cycles behind a row still being stored", k, waited));
    end

    // Poll while the reads go on
    sealed = 0;
    polls = 0;
    while (!sealed && edges - last_edge < 150) begin
      request(0, OP_ACQUIRE, row_plan.tag, 0, 0, item);
      polls++;
      sealed = item.hit;
      if (sealed) begin
        request(0, OP_READ, 0, item.answer_slot, TILES - 1, item);
        request(0, OP_RELEASE, 0, item.answer_slot, 0, item);
      end
    end
    if (sealed) note($sformatf("producer %0d: row 0x%04h sealed and read back after %0d polls with its last beat behind reads of bank 3", k, row_plan.tag, polls));
    else note($sformatf("producer %0d: row 0x%04h not sealed after %0d polls with its last beat behind reads of bank 3", k, row_plan.tag, polls));
    streaming = 0;
    wait_edges(1);
    for (int p = 1; p < PORTS; p++) while (fetch[p].outstanding() > 0) @(posedge clk);

    // Once the reads stop, the row seals with every beat
    if (!sealed) begin
      acquire_until_hit(0, row_plan.tag, item);
      request(0, OP_READ, 0, item.answer_slot, TILES - 1, item);
      request(0, OP_RELEASE, 0, item.answer_slot, 0, item);
    end
    while (producers[k].busy()) @(posedge clk);
  endtask

  // A reader row of one-segment tiles from producer 0, held by ports 1 to 3
  task automatic hold_reader_row(output rrc_plan reader_plan, output int slot);
    rrc_item item;
    reader_plan = make_plan(0, LENGTHS_ONE);
    write_row(0, reader_plan);
    acquire_until_hit(1, reader_plan.tag, item);
    slot = item.answer_slot;
    for (int p = 2; p < PORTS; p++) request(p, OP_ACQUIRE, reader_plan.tag, 0, 0, item);
  endtask

  // Each producer streams its next row while the last beat of the row before
  // waits to be stored, in both row parities
  task automatic closing_overlap();
    rrc_plan reader_plan;
    rrc_item item;
    int slot;
    hold_reader_row(reader_plan, slot);
    for (int k = 0; k < PORTS; k++) begin
      for (int round = 0; round < 2; round++) begin
        hold_last_beat(k, slot, make_plan(k, LENGTHS_ONE));
        while (producers[k].busy()) @(posedge clk);

        // One more row, so that the next round starts with the other parity
        if (round == 0) write_row(k, make_plan(k, LENGTHS_ONE));
      end
    end
    for (int p = 1; p < PORTS; p++) request(p, OP_RELEASE, 0, slot, 0, item);
  endtask

  // Every port reads alternately from two rows of one-segment tiles in one
  // header half, so that each read needs the header SRAM. Port p reads only
  // bank (p + 2) mod 4, so that the ports meet nowhere but at that SRAM.
  task automatic header_contention(input int slots[2], input int half, input int cycles, input bit [PORTS-1:0] active = '1);
    int earlier[PORTS];
    int served[PORTS];
    int pick[PORTS];
    rrc_item item;
    longint stop;
    foreach (fetch[p]) begin
      earlier[p] = fetch[p].segments;
      pick[p] = p;
    end
    stop = edges + cycles;
    while (edges < stop) begin
      foreach (fetch[p]) begin
        if (active[p] && fetch[p].outstanding() < 12) begin
          item = fetch[p].send(OP_READ, 0, slots[pick[p] % 2], half * 16 + 4 * fetch[p].random.range(0, 3) + (p + 2) % BANKS,
                               PURPOSE_TEST);
          pick[p]++;
        end
      end
      @(posedge clk);
    end

    // Count what each port got while the others kept the SRAM busy
    foreach (fetch[p]) served[p] = fetch[p].segments - earlier[p];
    note($sformatf("header half %0d shared by ports %b for %0d cycles: %0d %0d %0d %0d reads answered", half, active, cycles,
                   served[0], served[1], served[2], served[3]));
    foreach (fetch[p]) begin
      if (active[p] && served[p] == 0) fail($sformatf("port %0d got no answer in %0d cycles of header contention on half %0d", p, cycles, half));
    end
    foreach (fetch[p]) while (fetch[p].outstanding() > 0) @(posedge clk);
  endtask

  // Single reads that each need the header SRAM, with every pair of last
  // and next reading port on both halves. Nothing else runs, so each read
  // must answer in the uncontended 10 cycles of a header SRAM read whatever
  // the SRAM's reader pointer holds.
  task automatic header_pointer_sweep(input int slots[2]);
    rrc_item item;
    int turn[PORTS][2];
    int latency;
    int worst;
    int port;
    worst = 0;
    foreach (turn[p, h]) turn[p][h] = 0;
    for (int half = 0; half < 2; half++) begin
      for (int last = 0; last < PORTS; last++) begin
        for (int next = 0; next < PORTS; next++) begin
          for (int k = 0; k < 2; k++) begin
            port = k == 0 ? last : next;
            request(port, OP_READ, 0, slots[turn[port][half] % 2], half * 16 + fetch[port].random.range(0, 15), item);
            turn[port][half]++;
            latency = int'(item.time_first - item.time_in);
            if (latency > worst) worst = latency;
            if (latency != 10)
              fail($sformatf("port %0d: uncontended read of header half %0d after port %0d took %0d cycles, expected 10", port, half,
                             last, latency));
            wait_edges(5);
          end
        end
      end
    end
    note($sformatf("header SRAM reads after every pair of ports: uncontended latency up to %0d cycles", worst));
  endtask

  // Four producers on the same bank, then four ports on one half row
  task automatic test_conflict();
    rrc_plan plans[PORTS][$];
    rrc_item item;
    rrc_item last;
    rrc_row row;
    rrc_plan plan;
    rrc_plan pair_plans[2];
    int slot;
    int pair[2];
    longint started;
    longint beats_before;
    bit busy;
    power_up();

    // Start four rows of one-segment tiles in the same cycle
    foreach (producers[p]) begin
      producers[p].paused = 1;
      for (int r = 0; r < 6; r++) begin
        plan = make_plan(p, LENGTHS_ONE);
        plans[p].push_back(plan);
        producers[p].plans.push_back(plan);
      end
    end
    auto_poll = 1;
    foreach (fetch[p]) begin
      fetch[p].auto_mode = 1;
      fetch[p].share = 0;
      fetch[p].reads_min = 0;
      fetch[p].reads_max = 0;
      fetch[p].poll_interval = 6;
    end
    wait_edges(4);
    beats_before = write_beats;
    started = edges;
    foreach (producers[p]) producers[p].paused = 0;
    do begin
      @(posedge clk);
      busy = 0;
      foreach (producers[p]) if (producers[p].busy()) busy = 1;
      if (edges - started > 5000) begin
        fail("aligned producers did not finish their rows");
        finish_run();
      end
    end while (busy);
    note($sformatf("aligned writes: %0d beats in %0d cycles", write_beats - beats_before, edges - started));
    drain();
    final_polls();

    // Read every aligned row back
    foreach (plans[p]) begin
      foreach (plans[p][r]) begin
        request(p, OP_ACQUIRE, plans[p][r].tag, 0, 0, item);
        if (!item.hit) begin
          fail($sformatf("row 0x%04h of the aligned writes is not held", plans[p][r].tag));
          continue;
        end
        slot = item.answer_slot;
        for (int t = 0; t < TILES; t++) last = fetch[p].send(OP_READ, 0, slot, t, PURPOSE_TEST);
        last = fetch[p].send(OP_RELEASE, 0, slot, 0, PURPOSE_TEST);
        wait_item(last);
      end
    end
    report_traffic("aligned rows read back");

    // Short tiles of one half row from all four ports
    plan = make_plan(0, LENGTHS_SHORT);
    write_row(0, plan);
    acquire_until_hit(0, plan.tag, item);
    slot = item.answer_slot;
    for (int p = 1; p < PORTS; p++) begin
      request(p, OP_ACQUIRE, plan.tag, 0, 0, item);
      if (!item.hit || item.answer_slot != slot) fail($sformatf("port %0d: held row not hit in slot %0d", p, slot));
    end
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 48; k++) begin
        foreach (fetch[p]) last = fetch[p].send(OP_READ, 0, slot, half * 16 + fetch[p].random.range(0, 15), PURPOSE_TEST);
      end
      foreach (fetch[p]) begin
        last = fetch[p].send(OP_RELEASE, 0, slot, 0, PURPOSE_TEST);
        if (half == 0) last = fetch[p].send(OP_ACQUIRE, plan.tag, 0, 0, PURPOSE_TEST);
      end
      wait_edges(20);
      foreach (fetch[p]) while (fetch[p].outstanding() > 0) @(posedge clk);
      report_traffic($sformatf("four ports on half %0d", half));
    end

    // Two rows held by every port, read in turn from one header half
    for (int k = 0; k < 2; k++) begin
      pair_plans[k] = make_plan(k + 1, LENGTHS_ONE);
      write_row(k + 1, pair_plans[k]);
      acquire_until_hit(0, pair_plans[k].tag, item);
      pair[k] = item.answer_slot;
      for (int p = 1; p < PORTS; p++) request(p, OP_ACQUIRE, pair_plans[k].tag, 0, 0, item);
    end
    for (int half = 0; half < 2; half++) begin
      header_contention(pair, half, 600);
      header_contention(pair, half, 600, 4'b1101);
    end
    header_pointer_sweep(pair);
    foreach (fetch[p]) begin
      request(p, OP_RELEASE, 0, pair[0], 0, item);
      request(p, OP_RELEASE, 0, pair[1], 0, item);
    end

    closing_overlap();
    report_traffic("next rows streamed behind rows being stored");
    check_status("end of conflicts");

    // Write throughput without reads
    next_phase("write_rate");
    write_rate_phase();
  endtask

  // Requests with fixed answers
  task automatic test_requests();
    rrc_plan plan[PORTS];
    rrc_item item;
    rrc_item items[$];
    int slot[PORTS];
    int p;
    int q;
    power_up();

    // Write and seal one row per producer
    foreach (producers[i]) begin
      plan[i] = make_plan(i, LENGTHS_ANY);
      producers[i].plans.push_back(plan[i]);
    end
    foreach (producers[i]) begin
      acquire_until_hit(i, plan[i].tag, item);
      slot[i] = item.answer_slot;
      request(i, OP_RELEASE, 0, slot[i], 0, item);
    end
    note($sformatf("rows sealed in slots %0d %0d %0d %0d", slot[0], slot[1], slot[2], slot[3]));

    // Misses, reads and releases without a reference, op 3
    foreach (fetch[i]) begin
      request(i, OP_ACQUIRE, 16'h0000, 0, 0, item);
      if (item.kind != KIND_MISS || item.error) fail("acquire of an unknown tag did not miss cleanly");
      request(i, OP_ACQUIRE, 16'hffff, 5, 7, item);
      request(i, OP_RESERVED, 16'h1234, 9, 3, item);
      if (item.kind != KIND_MISS || !item.error || item.answer_slot != 0) fail("op 3 did not miss with error");
      q = (i + 1) % PORTS;
      request(i, OP_READ, 0, slot[q], 4, item);
      if (item.kind != KIND_MISS || item.answer_slot != slot[q]) fail("read without a reference did not miss");
      request(i, OP_RELEASE, 0, slot[q], 0, item);
      if (item.kind != KIND_RELEASE || !item.error) fail("release without a reference did not flag an error");
      for (int s = 0; s < SLOTS; s += 9) begin
        items.push_back(fetch[i].send(OP_READ, 0, s, s % TILES, PURPOSE_TEST));
        items.push_back(fetch[i].send(OP_RELEASE, 0, s == slot[i] ? (s + 1) % SLOTS : s, 0, PURPOSE_TEST));
      end
    end
    foreach (items[i]) wait_item(items[i]);
    items.delete();
    report_traffic("misses");

    // Fifteen acquires, then a sixteenth, back to back on every port
    foreach (fetch[i]) begin
      for (int k = 0; k < MAX_REFS; k++) items.push_back(fetch[i].send(OP_ACQUIRE, plan[i].tag, 0, 0, PURPOSE_TEST));
    end
    foreach (items[i]) wait_item(items[i]);
    foreach (items[i]) if (!items[i].hit) fail($sformatf("port %0d: acquire %0d of %0d missed", i / MAX_REFS, i % MAX_REFS + 1, MAX_REFS));
    items.delete();
    foreach (fetch[i]) begin
      request(i, OP_ACQUIRE, plan[i].tag, 0, 0, item);
      if (item.kind != KIND_MISS || !item.error || item.answer_slot != 0) fail($sformatf("port %0d: sixteenth acquire not a miss with error", i));
    end

    // A release by another port leaves the reference alone
    foreach (fetch[i]) begin
      q = (i + 1) % PORTS;
      request(q, OP_ACQUIRE, plan[i].tag, 0, 0, item);
      request(q, OP_RELEASE, 0, slot[i], 0, item);
      request(q, OP_RELEASE, 0, slot[i], 0, item);
      if (!item.error) fail("second release by another port not flagged");
      request(i, OP_READ, 0, slot[i], 31, item);
      if (item.kind != KIND_SEGMENT) fail("read after another port released did not return segments");
    end

    // Read, release and read in request order
    foreach (fetch[i]) begin
      for (int k = 0; k < MAX_REFS; k++) begin
        items.push_back(fetch[i].send(OP_READ, 0, slot[i], (k * 7) % TILES, PURPOSE_TEST));
        items.push_back(fetch[i].send(OP_RELEASE, 0, slot[i], 0, PURPOSE_TEST));
      end
      items.push_back(fetch[i].send(OP_READ, 0, slot[i], 3, PURPOSE_TEST));
      items.push_back(fetch[i].send(OP_RELEASE, 0, slot[i], 0, PURPOSE_TEST));
    end
    foreach (items[i]) wait_item(items[i]);
    for (int i = 0; i < PORTS; i++) begin
      item = items[i * 32 + 28];
      if (item.kind != KIND_SEGMENT) fail($sformatf("port %0d: read before the last release did not return segments", i));
      item = items[i * 32 + 30];
      if (item.kind != KIND_MISS) fail($sformatf("port %0d: read after the last release did not miss", i));
      item = items[i * 32 + 31];
      if (!item.error) fail($sformatf("port %0d: over-release not flagged", i));
    end
    items.delete();
    report_traffic("reference counts");
    check_status("end of requests");
  endtask

  // Fill the ring with held rows, stall one response port, then release
  task automatic test_ring_full();
    int earlier[PORTS];
    longint started;
    bit stalled;
    int held;
    logic [15:0] first_tag;
    rrc_item item;
    rrc_item last;
    rrc_plan early[2];
    int kept_slot;
    power_up();

    // The ring's first two rows, the second held by port 0 alone, so that
    // the tail evicts the first and must stop at the second
    for (int k = 0; k < 2; k++) begin
      early[k] = make_plan(k, LENGTHS_ONE);
      write_row(k, early[k]);
    end
    acquire_until_hit(0, early[1].tag, item);
    kept_slot = item.answer_slot;
    note($sformatf("row 0x%04h held by port 0 in slot %0d at the start of the ring", early[1].tag, kept_slot));
    first_tag = board.next_tag;
    foreach (fetch[p]) begin
      fetch[p].max_held = 200;
      fetch[p].keep_references = 1;
      fetch[p].share = 0;
      fetch[p].read_percent = 40;
      fetch[p].reads_min = 4;
      fetch[p].reads_max = 4;
      fetch[p].poll_interval = 6;
    end
    start_traffic(LENGTHS_SHORT);
    foreach (fetch[p]) fetch[p].share = 0;

    // Wait for every producer to stall on a page
    started = edges;
    do begin
      wait_edges(50);
      stalled = 1;
      foreach (producers[p]) if (!producers[p].valid || edges - producers[p].offered_since < 400) stalled = 0;
      if (edges - started > 15000) begin
        fail("producers never stalled with the ring full of held rows");
        finish_run();
      end
    end while (!stalled);
    held = 0;
    foreach (fetch[p]) held += fetch[p].held.size();
    report_traffic($sformatf("ring full, %0d references held", held));
    reg_expect(ADDR_STATUS, 32'h8, 32'hffff_fff8, "STATUS with the ring full");

    // The held row is still whole
    for (int t = 0; t < TILES; t++) last = fetch[0].send(OP_READ, 0, kept_slot, t, PURPOSE_TEST);
    wait_item(last);

    // Hold port 2 not ready while the others stream
    foreach (fetch[p]) begin
      fetch[p].read_percent = 100;
      earlier[p] = fetch[p].segments;
    end
    fetch[2].ready_low = 1;
    wait_edges(1500);
    foreach (fetch[p]) note($sformatf("port %0d: %0d segments while rsp2 was held", p, fetch[p].segments - earlier[p]));
    foreach (fetch[p]) begin
      if (p != 2 && fetch[p].segments - earlier[p] < 375) fail($sformatf("port %0d stopped streaming while rsp2 was held", p));
    end
    if (fetch[2].segments != earlier[2]) fail("rsp2 handed out answers while not ready");
    reg_expect(ADDR_STATUS, 32'h8, 32'hffff_fff8, "STATUS with rsp2 held");
    fetch[2].ready_low = 0;

    // Release everything and let the ring wrap
    request(0, OP_RELEASE, 0, kept_slot, 0, item);
    foreach (fetch[p]) begin
      fetch[p].keep_references = 0;
      fetch[p].max_held = 3;
      fetch[p].read_percent = 50;
      fetch[p].share = 1;
      foreach (fetch[p].held[i]) fetch[p].held[i].reads_left = 1;
    end
    foreach (producers[p]) earlier[p] = producers[p].rows_done;
    wait_edges(3000);
    foreach (producers[p]) begin
      if (producers[p].rows_done - earlier[p] < 4) fail($sformatf("producer %0d wrote only %0d rows after the release", p, producers[p].rows_done - earlier[p]));
    end
    report_traffic("after the release");
    drain();
    final_polls();

    // The first rows have left the ring
    for (int k = 0; k < 8; k++) request(k % PORTS, OP_ACQUIRE, first_tag + k, 0, 0, item);
    check_status("end of ring full");

    // Rows of a full ring released oldest first, each producer in turn
    foreach (producers[k]) begin
      next_phase($sformatf("held_tail of producer %0d", k));
      held_tail_phase(k);
    end

    // Fetch units on the ring's tail row
    next_phase("tail_livelock");
    tail_livelock_phase();

    // An acquire that waits for an answer place while its row is evicted
    next_phase("stale_match");
    stale_match_phase();
  endtask

  // Let fetch unit 0 alone poll each new row, acquire it once it hits and
  // release it at once
  task automatic poll_with_unit_zero();
    foreach (fetch[p]) begin
      fetch[p].share = 0;
      fetch[p].reads_min = 0;
      fetch[p].reads_max = 0;
      fetch[p].poll_interval = 6;
    end
    auto_poll = 1;
    fetch[0].auto_mode = 1;
  endtask

  // Rows of one page that fill the ring
  localparam int RING_ROWS = 68;

  // Producer 0 fills the ring with rows of one page, which fetch unit 0
  // acquires once each as they seal and releases at once. The ring is then
  // full of sealed rows that no core holds.
  task automatic fill_page_rows(input int count, ref rrc_plan rows[$]);
    rrc_plan plan;
    longint started;
    poll_with_unit_zero();
    for (int r = 0; r < count; r++) begin
      plan = make_plan(0, LENGTHS_ONE);
      rows.push_back(plan);
      producers[0].plans.push_back(plan);
    end
    started = edges;
    while (producers[0].busy() || !fetch[0].quiet() || fetch[0].held.size() > 0) begin
      @(posedge clk);
      if (edges - started > 8000) begin
        fail($sformatf("producer 0's %0d rows of one page were not all written and seen sealed in 8000 cycles", count));
        finish_run();
      end
    end
    fetch[0].auto_mode = 0;
    auto_poll = 0;
    report_traffic($sformatf("%0d rows of one page written, each acquired once and released", count));
  endtask

  // Acquire the rows oldest first on port 1 until one hits, and keep that
  // reference or release it at once
  task automatic find_tail_row(ref rrc_plan rows[$], input bit keep, output int tail, output int slot);
    rrc_item item;
    tail = -1;
    slot = -1;
    for (int r = 0; r < rows.size() && tail < 0; r++) begin
      request(1, OP_ACQUIRE, rows[r].tag, 0, 0, item);
      if (item.hit) begin
        tail = r;
        slot = item.answer_slot;
        if (!keep) request(1, OP_RELEASE, 0, slot, 0, item);
      end
    end
    if (tail < 0) begin
      fail("no row of producer 0 hit after the ring filled");
      finish_run();
    end
  endtask

  // Fetch unit 2 holds its answers back, so that its acquire of the ring's
  // tail row waits in the directory for an answer place. Meanwhile fetch
  // unit 1 releases its reference on that row, and producer 3's new rows
  // need pages, so the row is marked, evicted and its slot given to a new
  // row. The waiting acquire must miss: its row was marked and evicted
  // before the acquire took a reference.
  task automatic stale_match_phase();
    localparam int ANSWER_PLACES = 8;
    rrc_plan rows[$];
    rrc_plan fresh[3];
    rrc_item item;
    rrc_item absent[$];
    rrc_item waiting;
    int tail;
    int slot;
    int new_slot;
    longint started;
    longint held_from;

    fill_page_rows(RING_ROWS, rows);

    // Fetch unit 1 acquires the oldest row still present and keeps it
    find_tail_row(rows, 1, tail, slot);
    note($sformatf("fetch unit 1 holds row %0d of %0d (tag 0x%04h) in slot %0d, the oldest left in the cache",
                   tail, RING_ROWS, rows[tail].tag, slot));

    // Fetch unit 2 fills its answer places with misses, then acquires the
    // held row; that acquire waits for an answer place
    fetch[2].ready_low = 1;
    held_from = edges;
    wait_edges(2);
    for (int k = 0; k < ANSWER_PLACES; k++) absent.push_back(fetch[2].send(OP_ACQUIRE, board.take_tag(), 0, 0, PURPOSE_TEST));
    waiting = fetch[2].send(OP_ACQUIRE, rows[tail].tag, 0, 0, PURPOSE_TEST);
    started = edges;
    while (!waiting.sent) begin
      @(posedge clk);
      if (edges - started > 200) begin
        fail("port 2 did not take its acquire of the held row within 200 cycles");
        finish_run();
      end
    end
    wait_edges(30);
    if (waiting.done || fetch[2].answers > 0) fail("rsp2 handed out answers while not ready");

    // Release the row, and let producer 3's rows need pages
    request(1, OP_RELEASE, 0, slot, 0, item);
    foreach (fresh[k]) begin
      fresh[k] = make_plan(3, LENGTHS_ONE);
      producers[3].plans.push_back(fresh[k]);
    end
    started = edges;
    while (producers[3].busy()) begin
      @(posedge clk);
      if (edges - started > 4000) begin
        fail("producer 3's three rows of one page were not taken in 4000 cycles");
        finish_run();
      end
    end
    acquire_until_hit(3, fresh[0].tag, item);
    new_slot = item.hit ? item.answer_slot : -1;
    if (item.hit) request(3, OP_RELEASE, 0, new_slot, 0, item);
    note($sformatf("producer 3's first new row 0x%04h sealed in slot %0d; the held row's slot was %0d",
                   fresh[0].tag, new_slot, slot));
    if (new_slot != slot) note("the new row did not take the evicted row's slot, so this phase does not show a reused slot");

    // Take the answers
    wait_edges(600 - int'(edges - held_from));
    fetch[2].ready_low = 0;
    wait_item(waiting);
    foreach (absent[k]) begin
      if (absent[k].hit) fail($sformatf("port 2's acquire of tag 0x%04h, which no row has, hit slot %0d", absent[k].tag, absent[k].answer_slot));
    end
    if (waiting.hit) begin
      fail($sformatf("port 2's acquire of tag 0x%04h, taken while its row was held in slot %0d, waited for an answer place while the row was released, evicted and slot %0d sealed for row 0x%04h, and then hit slot %0d",
                     rows[tail].tag, slot, new_slot, fresh[0].tag, waiting.answer_slot));
      request(2, OP_RELEASE, 0, waiting.answer_slot, 0, item);
    end else begin
      note($sformatf("port 2's acquire of tag 0x%04h, which waited while its row was evicted, missed (answer at edge %0d)",
                     rows[tail].tag, waiting.time_done));
    end
    drain();
    final_polls();
    check_status("acquire waiting while its row is evicted");
  endtask

  // One producer fills the ring with rows of one page, which its fetch unit
  // holds as they seal. They are then released oldest first. After each
  // release the tail must give the producer room for a new row and stop at
  // the next held row, whose first and last segments must read back after
  // the pages around it were written again.
  task automatic held_tail_phase(input int writer);
    localparam int STALL = 24;
    rrc_reference held[$];
    rrc_item item;
    longint started;
    int rows_before;
    bit stalled;

    // Fill the ring with held rows
    fetch[writer].keep_references = 1;
    fetch[writer].max_held = SLOTS;
    fetch[writer].share = 0;
    fetch[writer].read_percent = 0;
    fetch[writer].poll_interval = 6;
    fetch[writer].auto_mode = 1;
    auto_poll = 1;
    producers[writer].length_mode = LENGTHS_ONE;
    producers[writer].auto_rows = 1;
    started = edges;
    do begin
      @(posedge clk);
      stalled = producers[writer].valid && producers[writer].offered_since >= 0 && edges - producers[writer].offered_since > 400 &&
                fetch[writer].polls.size() == 0;
      if (edges - started > 8000) begin
        fail($sformatf("producer %0d did not stall with the ring full of held rows", writer));
        finish_run();
      end
    end while (!stalled);
    while (fetch[writer].outstanding() > 0) @(posedge clk);
    held = fetch[writer].held;
    fetch[writer].held.delete();
    report_traffic($sformatf("ring full of %0d held rows of producer %0d", held.size(), writer));

    // Later rows are released as soon as they seal
    fetch[writer].keep_references = 0;
    fetch[writer].reads_min = 0;
    fetch[writer].reads_max = 0;

    // Release the rows oldest first
    foreach (held[i]) begin
      rows_before = producers[writer].rows_done;
      request(writer, OP_RELEASE, 0, held[i].slot, 0, item);
      if (i == held.size() - 1) break;

      // Check that a new row goes in and the producer waits again
      started = edges;
      do begin
        @(posedge clk);
        stalled = producers[writer].rows_done > rows_before && producers[writer].valid && producers[writer].offered_since >= 0 &&
                  edges - producers[writer].offered_since > STALL;
        if (edges - started > 1500) begin
          if (producers[writer].rows_done == rows_before)
            fail($sformatf("producer %0d wrote no row in 1500 cycles after held row %0d of %0d (slot %0d) was released",
                           writer, i, held.size(), held[i].slot));
          else
            fail($sformatf("producer %0d wrote %0d rows after held row %0d of %0d was released without waiting at the next held row",
                           writer, producers[writer].rows_done - rows_before, i, held.size()));
          finish_run();
        end
      end while (!stalled);

      // Read the next held row at both ends
      request(writer, OP_READ, 0, held[i + 1].slot, 0, item);
      request(writer, OP_READ, 0, held[i + 1].slot, TILES - 1, item);
    end
    report_traffic($sformatf("%0d held rows of producer %0d released oldest first", held.size(), writer));
    drain();
    final_polls();
    check_status($sformatf("held rows of producer %0d released oldest first", writer));
  endtask

  // Two producers pause mid-row while the other two wrap the ring
  task automatic cancel_round(input int first);
    localparam int PAUSED = 2;
    rrc_plan plan[PAUSED];
    rrc_row row[PAUSED];
    rrc_item item;
    longint started;
    int earlier[PAUSED];
    int paused[PAUSED];
    bit waiting;

    // Open a long row on two producers and stop them at tiles 4 and 9
    for (int k = 0; k < PAUSED; k++) begin
      paused[k] = first + k;
      plan[k] = make_plan(paused[k], LENGTHS_LONG);
      producers[paused[k]].pause_tile = 4 + 5 * k;
      producers[paused[k]].plans.push_back(plan[k]);
    end
    wait_edges(150);
    for (int k = 0; k < PAUSED; k++) begin
      row[k] = producers[paused[k]].row;
      if (row[k] == null || producers[paused[k]].tile != producers[paused[k]].pause_tile) begin
        fail($sformatf("producer %0d did not reach its pause", paused[k]));
        finish_run();
      end
      note($sformatf("%s paused at tile %0d after %0d beats", row[k].name(), producers[paused[k]].pause_tile, row[k].accepted));
    end

    // Let the other producers wrap the ring
    auto_poll = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (p != paused[0] && p != paused[1]) begin
        producers[p].length_mode = p == (first + PORTS - 1) % PORTS ? LENGTHS_ONE : LENGTHS_TWO;
        producers[p].auto_rows = 1;
      end
    end
    foreach (fetch[p]) fetch[p].auto_mode = 1;
    started = edges;
    do begin
      @(posedge clk);
      waiting = 0;
      foreach (row[k]) if (!row[k].cancelled) waiting = 1;
      if (edges - started > 15000) begin
        foreach (row[k]) if (!row[k].cancelled) fail($sformatf("%s was not overrun by the ring (count %0d)", row[k].name(), row[k].ring_count));
        finish_run();
      end
    end while (waiting);
    report_traffic($sformatf("ring passed the paused rows after %0d cycles", edges - started));
    wait_edges(100);
    reg_expect(ADDR_STATUS, 32'h4, 32'h4, "STATUS.ROW_CANCEL after the cancel");

    // Finish the cancelled rows, then write more rows
    for (int k = 0; k < PAUSED; k++) begin
      earlier[k] = producers[paused[k]].rows_done;
      producers[paused[k]].pause_tile = -1;
    end
    started = edges;
    for (int k = 0; k < PAUSED; k++) begin
      while (producers[paused[k]].rows_done == earlier[k]) begin
        @(posedge clk);
        if (edges - started > 3000) begin
          fail($sformatf("the beats of producer %0d's cancelled row were not accepted", paused[k]));
          finish_run();
        end
      end
    end
    note("rest of the cancelled rows accepted");
    for (int k = 0; k < PAUSED; k++) begin
      producers[paused[k]].length_mode = LENGTHS_MIXED;
      producers[paused[k]].auto_rows = 1;
    end
    wait_edges(2500);
    for (int p = 0; p < PORTS; p++) begin
      foreach (plan[k]) begin
        request(p, OP_ACQUIRE, plan[k].tag, 0, 0, item);
        if (item.hit) fail($sformatf("the cancelled row of producer %0d hit", paused[k]));
      end
    end
    for (int k = 0; k < PAUSED; k++) begin
      if (producers[paused[k]].rows_done - earlier[k] < 3) fail($sformatf("producer %0d wrote too few rows after the cancel", paused[k]));
    end
    report_traffic("after the cancel");
    drain();
    final_polls();
    check_status("after the cancel");
    reg_write(ADDR_STATUS, 32'h4);
    model.clear_status(3'b100);
    check_status("ROW_CANCEL cleared");
  endtask

  // Producers pause mid-row while the ring wraps, first 0 and 1, then 2 and 3
  task automatic test_cancel();
    power_up();
    foreach (fetch[p]) begin
      fetch[p].max_held = 2;
      fetch[p].read_percent = 40;
      fetch[p].reads_min = 1;
      fetch[p].reads_max = 3;
      fetch[p].poll_interval = 6;
    end
    cancel_round(0);
    cancel_round(2);

    // A new row after a cancelled one or an idle start
    next_phase("newest_row");
    newest_row_phase();
  endtask

  // Read freshly sealed rows while other ports saturate the banks
  task automatic test_seal_race();
    rrc_plan plan;
    rrc_plan reader_plan;
    rrc_plan held[3];
    rrc_item item;
    rrc_item last;
    rrc_reference entry;
    int slot;
    int polls;
    int total_polls;
    int producer;
    power_up();

    // The first row of producers 1 to 3, each with its last beat held
    // behind reads
    hold_reader_row(reader_plan, slot);
    for (int k = 1; k < PORTS; k++) hold_last_beat(k, slot, null);
    for (int p = 1; p < PORTS; p++) request(p, OP_RELEASE, 0, slot, 0, item);
    report_traffic("first rows sealed behind reads");

    // Ports 1 to 3 each hold one row of producers 0 to 2 and read its long
    // tiles without pause
    for (int k = 0; k < 3; k++) begin
      held[k] = make_plan(k, LENGTHS_HALF_LONG);
      producers[k].plans.push_back(held[k]);
    end
    for (int k = 0; k < 3; k++) begin
      acquire_until_hit(k + 1, held[k].tag, item);
      entry = new(item.answer_slot, held[k].tag, 1, 0);
      fetch[k + 1].held.push_back(entry);
    end
    for (int p = 1; p < PORTS; p++) begin
      fetch[p].keep_references = 1;
      fetch[p].share = 0;
      fetch[p].read_percent = 100;
      fetch[p].tile_high = 15;
      fetch[p].max_outstanding = 8;
      fetch[p].auto_mode = 1;
    end
    wait_edges(300);
    report_traffic("reads saturating");

    // Poll each new row from its first beat and read all of it at once, with
    // the rows rotating over the producers
    total_polls = 0;
    for (int r = 0; r < 8; r++) begin
      producer = (r + 3) % PORTS;
      plan = make_plan(producer, LENGTHS_QUARTER_LONG);
      producers[producer].plans.push_back(plan);
      polls = 0;
      wait_edges(2);
      forever begin
        request(0, OP_ACQUIRE, plan.tag, 0, 0, item);
        polls++;
        if (item.hit) break;
        if (polls > 2000) begin
          fail($sformatf("row 0x%04h of producer %0d not sealed under saturated reads", plan.tag, producer));
          finish_run();
        end
      end
      total_polls += polls;
      slot = item.answer_slot;
      for (int t = TILES - 1; t >= 0; t--) last = fetch[0].send(OP_READ, 0, slot, t, PURPOSE_TEST);
      last = fetch[0].send(OP_RELEASE, 0, slot, 0, PURPOSE_TEST);
      wait_item(last, 6000);
      note($sformatf("producer %0d row 0x%04h read from slot %0d right after its seal, %0d polls", producer, plan.tag, slot, polls));
    end
    note($sformatf("eight rows read right after their seal, %0d polls", total_polls));
    report_traffic("seal race");
    drain();
    final_polls();
    check_status("end of seal race");

    // Rows of four producers that end together
    next_phase("aligned_ends");
    aligned_ends_phase();
  endtask

  // Rows of the four producers that end in the same cycle. The producers
  // start one cycle apart, and each writes one segment fewer than the one
  // before, so no two meet at a bank and the headers of their last tiles
  // arrive together. The slot table writes one header half a cycle, lowest
  // producer first, so producer 3's half is written three cycles late, after
  // the report that its last beat is stored. The start order turns each
  // round, so that producer 3 takes slots in every position. Every row must
  // still seal.
  task automatic aligned_ends_phase();
    localparam int ROUNDS = 16;
    rrc_plan plans[PORTS];
    rrc_item item;
    longint ends[PORTS];
    longint started;
    int done_before[PORTS];
    int slots[PORTS];
    int order[PORTS];
    bit busy;
    for (int round = 0; round < ROUNDS; round++) begin

      // Queue one row on each producer, held back
      foreach (producers[k]) begin
        order[k] = (k + PORTS - round % PORTS) % PORTS;
        plans[k] = make_plan(k, LENGTHS_ONE);
        plans[k].lengths[0] = PORTS - order[k];
        producers[k].paused = 1;
        producers[k].plans.push_back(plans[k]);
        done_before[k] = producers[k].rows_done;
      end
      wait_edges(2);

      // Start the producers one cycle apart
      for (int position = 0; position < PORTS; position++) begin
        foreach (producers[k]) if (order[k] == position) producers[k].paused = 0;
        @(posedge clk);
      end
      started = edges;
      do begin
        @(posedge clk);
        busy = 0;
        foreach (producers[k]) if (producers[k].rows_done == done_before[k]) busy = 1;
        if (edges - started > 400) begin
          fail($sformatf("round %0d: the four rows of one page or two were not written in 400 cycles", round));
          finish_run();
        end
      end while (busy);

      // Check that the rows ended in one cycle
      foreach (plans[k]) ends[k] = model.by_tag[plans[k].tag].last_time;
      if (ends[1] != ends[0] || ends[2] != ends[0] || ends[3] != ends[0])
        fail($sformatf("round %0d: last beats taken at edges %0d %0d %0d %0d, not in one cycle", round, ends[0], ends[1], ends[2], ends[3]));

      // Each row seals and reads back its last tile
      foreach (plans[k]) begin
        acquire_until_hit(k, plans[k].tag, item, 1000);
        if (!item.hit) continue;
        slots[k] = item.answer_slot;
        request(k, OP_READ, 0, slots[k], TILES - 1, item);
        request(k, OP_RELEASE, 0, slots[k], 0, item);
      end
      note($sformatf("round %0d: rows ended together at edge %0d in slots %0d %0d %0d %0d and sealed", round, ends[0],
                     slots[0], slots[1], slots[2], slots[3]));
    end
    report_traffic("rows of four producers ended together");
    final_polls();
    check_status("rows ended together");
  endtask

  // Arm an injection, write a row behind it and read the segment back
  task automatic ecc_case(input int kind, input int bank, input int port);
    rrc_plan plan;
    rrc_item item;
    int slot;
    int tile;
    int bit_index;
    logic [31:0] armed;
    armed = {28'b0, bank[1:0], kind[1:0]};
    reg_write(ADDR_CONTROL, armed);
    model.arm_injection(kind, bank);
    reg_expect(ADDR_CONTROL, armed, 32'hffff_ffff, "CONTROL armed");

    // Segments 0 to 2 form tile 0 and segments 3 to 7 tile 1
    plan = make_plan(0, LENGTHS_ONE);
    plan.lengths[0] = 3;
    plan.lengths[1] = 5;
    write_row(0, plan);
    acquire_until_hit(port, plan.tag, item);
    slot = item.answer_slot;
    reg_expect(ADDR_CONTROL, {28'b0, bank[1:0], 2'b00}, 32'hffff_ffff, "CONTROL after the injected write");

    // Read the injected tile, then a clean one
    tile = bank < 3 ? 0 : 1;
    bit_index = kind == 2 ? STATUS_ECC_UNCORR : STATUS_ECC_CORR;
    request(port, OP_READ, 0, slot, tile, item);
    if (item.error_segments != (kind == 2 ? 1 : 0))
      fail($sformatf("INJECT %0d on bank %0d: %0d segments flagged", kind, bank, item.error_segments));
    request(port, OP_READ, 0, slot, 2, item);
    if (item.error_segments != 0) fail("a clean tile was flagged");
    check_status($sformatf("INJECT %0d bank %0d read", kind, bank));

    // Clear the bit, then set it again with a second read
    reg_write(ADDR_STATUS, 32'(1) << bit_index);
    model.clear_status(3'(1) << bit_index);
    check_status("after write-one-to-clear");
    request(port, OP_READ, 0, slot, tile, item);
    check_status("after a second read");
    reg_write(ADDR_STATUS, 32'h3);
    model.clear_status(3'b011);
    request(port, OP_RELEASE, 0, slot, 0, item);
  endtask

  // Write-one-to-clear of ECC_CORR against reads that set it
  task automatic w1c_against_events();
    rrc_plan plan;
    rrc_item item;
    rrc_item read;
    logic [31:0] value;
    int slot;
    int offset;
    int cleared;
    int kept;
    int free_cleared;
    int free_kept;
    longint clear_start;
    longint clear_end;
    reg_write(ADDR_CONTROL, 32'h1);
    model.arm_injection(1, 0);
    plan = make_plan(0, LENGTHS_ONE);
    write_row(0, plan);
    acquire_until_hit(0, plan.tag, item);
    slot = item.answer_slot;
    for (int p = 1; p < PORTS; p++) request(p, OP_ACQUIRE, plan.tag, 0, 0, item);

    // Clear while reads set the bit in nearly every cycle
    stream_slot = slot;
    stream_tiles = '{0};
    for (int round = 0; round < 4; round++) begin
      streaming = 1;
      fork
        stream_reads();
      join_none
      wait_edges(30 + 7 * round);
      reg_write(ADDR_STATUS, 32'h1);
      wait_edges(20);
      reg_expect(ADDR_STATUS, 32'h1, 32'h1, "ECC_CORR after a clear during reads");
      streaming = 0;
      wait_edges(60);
      foreach (fetch[p]) while (fetch[p].outstanding() > 0) @(posedge clk);
      reg_write(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_STATUS, 32'h0, 32'h1, "ECC_CORR after a clear with no reads");
    end

    // Move one read across the clear
    cleared = 0;
    kept = 0;
    free_cleared = 0;
    free_kept = 0;
    for (int trial = 0; trial < 24; trial++) begin
      offset = trial * 7 - 40;
      fork
        begin
          if (offset < 0) wait_edges(-offset);
          reg_write(ADDR_STATUS, 32'h1);
          clear_start = apb_setup_edge;
          clear_end = apb_done_edge;
        end
        begin
          if (offset > 0) wait_edges(offset);
          read = fetch[trial % PORTS].send(OP_READ, 0, slot, 0, PURPOSE_TEST);
          wait_item(read);
        end
      join
      wait_edges(60);
      reg_read(ADDR_STATUS, value);
      if (read.time_first + 20 < clear_start) begin
        if (value[0]) fail($sformatf("trial %0d: ECC_CORR set though its read ended before the clear", trial));
        cleared++;
      end else if (read.time_in > clear_end) begin
        if (!value[0]) fail($sformatf("trial %0d: ECC_CORR clear though its read came after the clear", trial));
        kept++;
      end else if (value[0]) begin
        free_kept++;
      end else begin
        free_cleared++;
      end
      reg_write(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_STATUS, 32'h0, 32'h1, "ECC_CORR cleared between trials");
    end
    note($sformatf("read against clear: %0d before, %0d after, %0d overlapping (%0d kept the bit)", cleared, kept,
                   free_cleared + free_kept, free_kept));
    model.clear_status(3'b001);
    foreach (fetch[p]) request(p, OP_RELEASE, 0, slot, 0, item);
  endtask

  task automatic test_ecc();
    power_up();
    for (int kind = 1; kind <= 2; kind++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ecc_case(kind, bank, (bank + kind) % PORTS);
        note($sformatf("injection %0d on bank %0d checked", kind, bank));
      end
    end
    w1c_against_events();
    check_status("end of ECC");
    reg_expect(ADDR_CONTROL, 32'b0, 32'hffff_fff3, "CONTROL");
  endtask

  // Every register, aliases and unmapped addresses
  task automatic test_registers();
    logic [31:0] rdata;
    logic [31:0] patterns[5] = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000};
    logic [11:0] unmapped[10] = '{12'h008, 12'h00c, 12'h018, 12'h01c, 12'h020, 12'h040, 12'h100, 12'h204, 12'h7f0, 12'hffc};
    bit slverr;
    int waits;
    bit abandoned;
    power_up();

    // ID and its aliases
    for (int k = 0; k < 4; k++) reg_expect(12'(k), ID_VALUE, 32'hffff_ffff, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");

    // SCRATCH
    reg_expect(ADDR_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH at reset");
    foreach (patterns[k]) begin
      reg_write(ADDR_SCRATCH | 12'(k % 4), patterns[k]);
      reg_expect(ADDR_SCRATCH | 12'((k + 1) % 4), patterns[k], 32'hffff_ffff, "SCRATCH");
    end

    // STATUS and CONTROL
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS at reset");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS | 12'h3, 32'h0, 32'hffff_ffff, "STATUS after writing ones");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL at reset");
    reg_write(ADDR_CONTROL, 32'hffff_fffc);
    reg_expect(ADDR_CONTROL, 32'h0000_000c, 32'hffff_ffff, "CONTROL reserved bits");
    reg_write(ADDR_CONTROL | 12'h1, 32'h0000_0007);
    reg_expect(ADDR_CONTROL, 32'h0000_0007, 32'hffff_ffff, "CONTROL with INJECT 3");
    reg_write(ADDR_CONTROL, 32'h0000_0008);
    reg_expect(ADDR_CONTROL, 32'h0000_0008, 32'hffff_ffff, "CONTROL bank 2");
    model.arm_injection(0, 2);

    // Unmapped addresses answer with PSLVERR and change nothing
    reg_write(ADDR_SCRATCH, 32'h600d_f00d);
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hffff_ffff);
      reg_read(unmapped[k], rdata);
    end
    reg_expect(ADDR_SCRATCH, 32'h600d_f00d, 32'hffff_ffff, "SCRATCH after unmapped writes");
    reg_expect(ADDR_CONTROL, 32'h0000_0008, 32'hffff_ffff, "CONTROL after unmapped writes");
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after unmapped writes");

    // Back-to-back accesses with no idle cycle
    apb_access(ADDR_SCRATCH, 1, 32'h1357_9bdf, rdata, slverr, waits, abandoned, 1);
    check_access(ADDR_SCRATCH, 1, rdata, slverr, waits);
    apb_access(ADDR_STATUS, 0, 32'h0, rdata, slverr, waits, abandoned, 1);
    check_access(ADDR_STATUS, 0, rdata, slverr, waits);
    apb_access(12'h00c, 0, 32'h0, rdata, slverr, waits, abandoned, 1);
    check_access(12'h00c, 0, rdata, slverr, waits);
    apb_access(ADDR_SCRATCH, 0, 32'h0, rdata, slverr, waits, abandoned, 1);
    check_access(ADDR_SCRATCH, 0, rdata, slverr, waits);
    if (rdata !== 32'h1357_9bdf) fail($sformatf("back-to-back SCRATCH read 0x%08h", rdata));
    apb_access(ADDR_CONTROL, 0, 32'h0, rdata, slverr, waits, abandoned, 0);
    check_access(ADDR_CONTROL, 0, rdata, slverr, waits);
    if (rdata !== 32'h8) fail($sformatf("back-to-back CONTROL read 0x%08h", rdata));
    note("registers checked while idle");

    // The same registers under traffic
    reg_write(ADDR_CONTROL, 32'h0);
    model.arm_injection(0, 0);
    foreach (fetch[p]) fetch[p].read_percent = 50;
    start_traffic(LENGTHS_MIXED);
    for (int k = 0; k < 6; k++) begin
      reg_expect(ADDR_STATUS, 32'h0, 32'hffff_fff3, "STATUS under traffic");
      reg_write(ADDR_CONTROL, 32'(k % 4) << 2);
      reg_expect(ADDR_CONTROL, 32'(k % 4) << 2, 32'hffff_ffff, "CONTROL under traffic");
      reg_expect(ADDR_SCRATCH, 32'h1357_9bdf, 32'hffff_ffff, "SCRATCH under traffic");
    end
    model.arm_injection(0, 1);
    report_traffic("registers under traffic");
    drain();
    final_polls();
    check_status("end of registers");
  endtask

  // Core reset in mid-traffic, with APB accesses during it
  task automatic test_core_reset();
    rrc_plan plan;
    rrc_plan held_plan;
    rrc_plan first_plan;
    rrc_item item;
    rrc_item held_early;
    rrc_item held_edge;
    rrc_item held_late;
    rrc_item first_cycle;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit abandoned;
    int old_slot;
    logic [15:0] old_tag;
    power_up();

    // Leave state in every register
    reg_write(ADDR_SCRATCH, 32'h1234_abcd);
    reg_write(ADDR_CONTROL, 32'h1);
    model.arm_injection(1, 0);
    plan = make_plan(0, LENGTHS_ONE);
    write_row(0, plan);
    acquire_until_hit(0, plan.tag, item);
    request(0, OP_READ, 0, item.answer_slot, 0, item);
    old_slot = item.slot;
    old_tag = plan.tag;
    reg_write(ADDR_CONTROL, 32'h8);
    model.arm_injection(0, 2);
    reg_expect(ADDR_STATUS, 32'h1, 32'hffff_ffff, "STATUS before the reset");

    // Traffic on producers 0 and 2 and fetch units 0 and 2
    foreach (fetch[p]) fetch[p].read_percent = 50;
    start_traffic(LENGTHS_MIXED);
    producers[1].auto_rows = 0;
    producers[3].auto_rows = 0;
    fetch[1].auto_mode = 0;
    fetch[3].auto_mode = 0;
    wait_edges(1500);
    report_traffic("before the core reset");

    // Offer transfers around the falling edge and hold them
    held_early = new(OP_ACQUIRE, old_tag, 0, 0, PURPOSE_TEST);
    held_edge = new(OP_ACQUIRE, old_tag, 0, 0, PURPOSE_TEST);
    held_late = new(OP_RELEASE, 0, old_slot, 0, PURPOSE_TEST);
    held_plan = make_plan(3, LENGTHS_MIXED);
    first_plan = make_plan(1, LENGTHS_SHORT);
    fetch[1].hold_item = held_early;
    producers[3].hold_through_reset = 1;
    fork
      begin
        core_reset_assert(0.63);
        wait_edges(1);
        fetch[3].hold_item = held_edge;
        wait_edges(1);
        fetch[2].hold_item = held_late;
        producers[3].plans.push_back(held_plan);
      end
      begin
        @(negedge rst_n);
        repeat (6) @(posedge apb_clk);

        // STATUS and CONTROL fail while the core is in reset
        apb_access(ADDR_STATUS, 0, 32'h0, rdata, slverr, waits, abandoned);
        if (!slverr || rdata !== 32'h0 || waits > 10) fail($sformatf("STATUS read in core reset: PSLVERR %0b PRDATA 0x%08h after %0d waits", slverr, rdata, waits));
        apb_access(ADDR_CONTROL, 1, 32'h5, rdata, slverr, waits, abandoned);
        if (!slverr || waits > 10) fail($sformatf("CONTROL write in core reset: PSLVERR %0b after %0d waits", slverr, waits));
        apb_access(ADDR_CONTROL, 0, 32'h0, rdata, slverr, waits, abandoned);
        if (!slverr || rdata !== 32'h0) fail("CONTROL read in core reset did not fail");

        // ID and SCRATCH keep working
        reg_expect(ADDR_SCRATCH, 32'h1234_abcd, 32'hffff_ffff, "SCRATCH in core reset");
        reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID in core reset");
        if (rst_n !== 1'b0) fail("core reset ended before the APB checks");
      end
    join
    repeat (70) @(posedge apb_clk);

    // Offer transfers from the first cycle after the release
    first_cycle = new(OP_ACQUIRE, old_tag, 0, 0, PURPOSE_TEST);
    core_reset_release(0.21);
    fetch[0].hold_item = first_cycle;
    producers[1].hold_through_reset = 1;
    producers[1].plans.push_back(first_plan);
    wait_edges(40);

    // Held transfers are taken when ready first rises, or were lost at the edge
    foreach (fetch[p]) begin
      if (fetch[p].hold_item == null) continue;
      item = fetch[p].hold_item;
      if (!item.sent) fail($sformatf("port %0d: request held through the reset never accepted", p));
      if (item.time_in > fall_edge + 2 && item.time_in < rise_edge)
        fail($sformatf("port %0d: request accepted at edge %0d inside the core reset", p, item.time_in));
      if (item.time_in >= rise_edge && item.time_in > rise_edge + 8)
        fail($sformatf("port %0d: request offered through the reset accepted %0d edges after the release", p, item.time_in - rise_edge));
      if (item.time_in >= rise_edge) begin
        wait_item(item);
        if (item.op == OP_ACQUIRE && item.hit) fail("acquire after the core reset hit a row from before it");
        if (item.op == OP_RELEASE && !item.error) fail("release after the core reset found a reference");
      end
      note($sformatf("port %0d: held request accepted at edge %0d (reset %0d to %0d)%s", p, item.time_in, fall_edge, rise_edge, item.lost ? ", lost in the reset" : ""));
      fetch[p].hold_item = null;
    end
    foreach (producers[p]) producers[p].hold_through_reset = 0;
    if (!model.by_tag.exists(held_plan.tag)) fail("the first beat held through the reset was never taken");
    else if (model.by_tag[held_plan.tag].first_time < rise_edge || model.by_tag[held_plan.tag].first_time > rise_edge + 8)
      fail($sformatf("the first beat held through the reset was taken at edge %0d, reset released at %0d", model.by_tag[held_plan.tag].first_time, rise_edge));
    if (!model.by_tag.exists(first_plan.tag)) fail("the first beat offered after the reset was never taken");
    else if (model.by_tag[first_plan.tag].first_time > rise_edge + 8)
      fail($sformatf("the first beat offered after the reset was taken at edge %0d, reset released at %0d", model.by_tag[first_plan.tag].first_time, rise_edge));

    // The cache is empty and the core registers are back at reset
    request(0, OP_READ, 0, old_slot, 0, item);
    request(0, OP_RELEASE, 0, old_slot, 0, item);
    check_status("after the core reset");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after the core reset");
    reg_expect(ADDR_SCRATCH, 32'h1234_abcd, 32'hffff_ffff, "SCRATCH after the core reset");

    // Traffic again, then a short reset
    start_traffic(LENGTHS_MIXED);
    wait_edges(1500);
    report_traffic("after the core reset");
    core_reset_assert(0.12);
    wait_edges(20);
    core_reset_release(0.85);
    wait_edges(1200);
    report_traffic("after the short reset");

    // Pulses of rst_n of the shortest allowed width, three clk cycles, each
    // at another phase
    for (int k = 0; k < 3; k++) begin
      core_reset_assert(0.55 + 0.15 * k);
      wait_edges(2);
      core_reset_release(0.6 + 0.15 * k);
      wait_edges(700);
      report_traffic($sformatf("after a reset of three cycles, pulse %0d", k));
    end

    // Reset with the synchronizers bypassed
    test_mode = 1;
    wait_edges(4);

    // Stop every answer stream and queue more requests than the response
    // path holds. Each port unit then holds an answer and has its request
    // queue full when rst_n falls, and a unit that missed the reset would
    // hand out a lost answer or never raise its ready again.
    foreach (fetch[p]) begin
      fetch[p].ready_low = 1;
      for (int k = 0; k < 2 * RESPONSE_ANSWERS; k++) void'(fetch[p].send(OP_RESERVED, 0, 0, 0, PURPOSE_TEST));
    end
    wait_edges(60);

    // Check that every port holds an answer
    foreach (fetch[p]) begin
      if (rsp_valid[p] !== 1'b1) fail($sformatf("rsp%0d offers no answer before the reset in test mode", p));
      note($sformatf("port %0d before the reset in test mode: rsp_valid %b, req_valid %b, req_ready %b, %0d requests outstanding",
                     p, rsp_valid[p], req_valid[p], req_ready[p], fetch[p].outstanding()));
    end

    core_reset_assert(0.4);
    wait_edges(10);
    foreach (fetch[p]) fetch[p].ready_low = 0;
    core_reset_release(0.55);
    wait_edges(600);
    report_traffic("after a reset in test mode");
    test_mode = 0;
    drain();
    final_polls();
    check_status("end of core reset");
  endtask

  // APB reset in mid-traffic
  task automatic apb_reset_during(input logic [11:0] address, input bit write, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit abandoned;
    fork
      begin
        apb_access(address, write, wdata, rdata, slverr, waits, abandoned);
        if (!abandoned) fail($sformatf("APB access to 0x%03h finished across an APB reset", address));
      end
      begin
        wait (apb_psel && !apb_penable);
        @(posedge apb_clk);
        #2.1ns;
        apb_rst_n = 0;
        apb_fall_edge = apb_edges + 1;
      end
    join
    repeat (6) @(posedge apb_clk);
    #1.1ns;
    apb_rst_n = 1;
  endtask

  task automatic test_apb_reset(input bit held);
    longint beats_before;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit abandoned;

    // Power up, with APB held in reset when asked
    if (held) begin
      apb_held_reset_phase();
      next_phase("apb_reset");
    end else begin
      power_up();
    end
    reg_write(ADDR_SCRATCH, 32'hcafe_f00d);
    reg_write(ADDR_CONTROL, 32'h4);
    model.arm_injection(0, 1);
    foreach (fetch[p]) fetch[p].read_percent = 50;
    start_traffic(LENGTHS_MIXED);
    wait_edges(800);

    // Reset during a STATUS read, then access in the first cycle after it
    beats_before = write_beats + read_segments;
    apb_reset_during(ADDR_STATUS, 0, 32'h0);
    apb_access(ADDR_ID, 0, 32'h0, rdata, slverr, waits, abandoned);
    if (abandoned || slverr || rdata !== ID_VALUE || waits > 10)
      fail($sformatf("ID read in the first cycle after the APB reset: 0x%08h PSLVERR %0b after %0d waits", rdata, slverr, waits));
    note($sformatf("ID read in the first cycle after the APB reset took %0d wait cycles", waits));
    if (write_beats + read_segments - beats_before < 100) fail("core traffic stalled during the APB reset");
    reg_expect(ADDR_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH after the APB reset");
    reg_expect(ADDR_CONTROL, 32'h4, 32'hffff_ffff, "CONTROL kept through the APB reset");
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_fff3, "STATUS after the APB reset");
    note("APB reset during a STATUS read checked");

    // Reset during a SCRATCH write
    apb_reset_during(ADDR_SCRATCH, 1, 32'h1111_2222);
    apb_access(ADDR_SCRATCH, 0, 32'h0, rdata, slverr, waits, abandoned);
    if (abandoned || slverr || rdata !== 32'h0) fail($sformatf("SCRATCH after a reset during its write: 0x%08h", rdata));

    // Reset during a CONTROL write, which may or may not land
    apb_reset_during(ADDR_CONTROL, 1, 32'h8);
    apb_access(ADDR_CONTROL, 0, 32'h0, rdata, slverr, waits, abandoned);
    if (abandoned || slverr || (rdata !== 32'h4 && rdata !== 32'h8)) fail($sformatf("CONTROL after a reset during its write: 0x%08h", rdata));
    model.arm_injection(0, rdata[3:2]);
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    report_traffic("after the APB resets");
    drain();
    final_polls();
    check_status("end of APB reset");
  endtask

  // Longest wait of an offered beat
  function automatic int longest_offer(output int producer);
    int longest;
    longest = 0;
    producer = -1;
    foreach (producers[p]) begin
      if (producers[p].valid && producers[p].offered_since >= 0 && edges - producers[p].offered_since > longest) begin
        longest = int'(edges - producers[p].offered_since);
        producer = p;
      end
    end
    return longest;
  endfunction

  // Sealed rows held by no core
  function automatic int idle_rows();
    int found;
    found = 0;
    foreach (model.live[i]) begin
      if (model.live[i].first_hit >= 0 && model.live[i].slot >= 0 && model.firm(model.live[i].slot) == 0) found++;
    end
    return found;
  endfunction

  // Row finished last in this reset
  function automatic rrc_row newest_row();
    rrc_row found;
    found = null;
    for (int i = model.all_rows.size() - 1; i >= 0; i--) begin
      if (model.all_rows[i].epoch != model.epoch) break;
      if (model.all_rows[i].last_time < 0) continue;
      if (found == null) found = model.all_rows[i];
      else if (model.all_rows[i].last_time > found.last_time) found = model.all_rows[i];
    end
    return found;
  endfunction

  // Empty the cache
  task automatic empty_cache();
    core_reset_assert(0.3);
    wait_edges(10);
    core_reset_release(0.6);
    wait_edges(12);
  endtask

  // Start a further phase of the run from an empty cache. Its producers and
  // fetch units are new, with settings and counts as at the start of a run
  // and random streams of their own.
  task automatic next_phase(input string name);
    phase++;
    note($sformatf("phase %0d: %s, from a core reset", phase, name));
    empty_cache();
    board = new(16'h0100 + 16'(seed % 64) * 16'h0100);
    foreach (producers[p]) producers[p] = new(p, model, board, 64'(seed) * 64'h100 + 64'(phase) * 64'h10 + 64'(p));
    foreach (fetch[p]) fetch[p] = new(p, model, board, 64'(seed) * 64'h100 + 64'(phase) * 64'h10 + 64'(p) + 64'h80);
  endtask

  // Acquire, read and release one row without pause. The loop ends after a
  // release, so that the port holds nothing once it has drained.
  bit tail_looping;
  rrc_item tail_items[$];

  task automatic reacquire_loop(input int port, input logic [15:0] tag, input int slot);
    int step;
    step = 0;
    tail_items.delete();
    while (tail_looping || step % 3 != 0) begin
      if (fetch[port].to_send.size() < 2) begin
        case (step % 3)
          0: tail_items.push_back(fetch[port].send(OP_ACQUIRE, tag, 0, 0, PURPOSE_TEST));
          1: tail_items.push_back(fetch[port].send(OP_READ, 0, slot, fetch[port].random.range(0, TILES - 1), PURPOSE_TEST));
          default: tail_items.push_back(fetch[port].send(OP_RELEASE, 0, slot, 0, PURPOSE_TEST));
        endcase
        step++;
      end
      @(posedge clk);
    end
    while (fetch[port].outstanding() > 0) @(posedge clk);
  endtask

  // Read six tiles of the newest row, over and over
  bit newest_reading;

  task automatic newest_reader(input int port, input longint from_edge);
    rrc_row row;
    rrc_item item;
    rrc_item last;
    while (edges < from_edge) @(posedge clk);
    while (newest_reading) begin
      row = newest_row();
      if (row == null) begin
        @(posedge clk);
        continue;
      end
      while (newest_reading && edges < row.last_time + 40) @(posedge clk);
      if (!newest_reading) break;
      request(port, OP_ACQUIRE, row.tag, 0, 0, item);
      if (!item.hit) begin
        wait_edges(4);
        continue;
      end
      for (int k = 0; k < 6; k++) last = fetch[port].send(OP_READ, 0, item.answer_slot, fetch[port].random.range(0, TILES - 1), PURPOSE_TEST);
      last = fetch[port].send(OP_RELEASE, 0, item.answer_slot, 0, PURPOSE_TEST);
      wait_item(last);
    end
  endtask

  // Producers against fetch units that keep acquiring the ring's tail row
  task automatic tail_livelock_phase();
    localparam int WAIT_LIMIT = 2000;
    rrc_plan rows[$];
    rrc_plan plan;
    rrc_item item;
    logic [31:0] value;
    int tail;
    int slot;
    int hits;
    int misses;
    int free_reads;
    int free_releases;
    int producer;
    int waited;
    bit stuck;
    longint started;
    longint phase_end;

    fill_page_rows(RING_ROWS, rows);

    // Find the tail row
    find_tail_row(rows, 0, tail, slot);
    note($sformatf("row %0d of %0d (tag 0x%04h, slot %0d) is the oldest left in the cache", tail, RING_ROWS, rows[tail].tag, slot));

    // Loop on the tail row
    tail_looping = 1;
    fork
      reacquire_loop(1, rows[tail].tag, slot);
    join_none
    wait_edges(40);

    // Offer a row of two pages
    plan = make_plan(2, LENGTHS_TWO);
    producers[2].plans.push_back(plan);
    stuck = 0;
    started = edges;
    while (producers[2].busy()) begin
      @(posedge clk);
      waited = producers[2].valid && producers[2].offered_since >= 0 ? int'(edges - producers[2].offered_since) : 0;
      if (waited > WAIT_LIMIT) begin
        reg_read(ADDR_STATUS, value);
        fail($sformatf("producer 2 waited %0d cycles for a page while fetch unit 1 kept acquiring, reading and releasing the tail row 0x%04h (STATUS 0x%08h, %0d beats of its row taken)",
                       waited, rows[tail].tag, value, producers[2].sent));
        stuck = 1;
        break;
      end
    end
    if (!stuck) note($sformatf("producer 2 wrote its row of two pages in %0d cycles against the acquire loop", edges - started));

    // Stop the loop
    tail_looping = 0;
    while (fetch[1].outstanding() > 0) @(posedge clk);
    hits = 0;
    misses = 0;
    free_reads = 0;
    free_releases = 0;
    foreach (tail_items[i]) begin
      if (!tail_items[i].done) continue;
      if (tail_items[i].op == OP_ACQUIRE && tail_items[i].hit) hits++;
      if (tail_items[i].op == OP_ACQUIRE && !tail_items[i].hit) misses++;
      if (tail_items[i].op == OP_READ && tail_items[i].kind == KIND_MISS) free_reads++;
      if (tail_items[i].op == OP_RELEASE && tail_items[i].error) free_releases++;
    end
    note($sformatf("fetch unit 1: %0d requests, acquires %0d hit and %0d missed, %0d reads missed and %0d releases flagged with no reference held",
                   tail_items.size(), hits, misses, free_reads, free_releases));

    // Check producer 2's row
    started = edges;
    while (producers[2].busy()) begin
      @(posedge clk);
      if (edges - started > WAIT_LIMIT) begin
        fail("producer 2's row was not taken even after fetch unit 1 stopped");
        finish_run();
      end
    end
    acquire_until_hit(2, plan.tag, item, WAIT_LIMIT);
    if (item.hit) begin
      request(2, OP_READ, 0, item.answer_slot, 0, item);
      request(2, OP_READ, 0, item.answer_slot, TILES - 1, item);
      request(2, OP_RELEASE, 0, item.answer_slot, 0, item);
    end
    final_polls();
    check_status("one fetch unit on the tail row");

    // Start four producers in one cycle
    empty_cache();
    foreach (producers[p]) begin
      producers[p].paused = 1;
      producers[p].length_mode = LENGTHS_LONG;
      producers[p].auto_rows = 1;
    end
    wait_edges(2);
    foreach (producers[p]) producers[p].paused = 0;
    started = edges;

    // Read the newest row from cycle 1,500
    newest_reading = 1;
    foreach (fetch[p]) begin
      automatic int port = p;
      fork
        newest_reader(port, started + 1500);
      join_none
    end

    // Bound every producer's wait
    stuck = 0;
    phase_end = started + 9000;
    while (edges < phase_end) begin
      @(posedge clk);
      waited = longest_offer(producer);
      if (waited > WAIT_LIMIT) begin
        reg_read(ADDR_STATUS, value);
        fail($sformatf("producer %0d waited %0d cycles to write while all four fetch units kept reading the row finished last (STATUS 0x%08h)",
                       producer, waited, value));
        stuck = 1;
        break;
      end
      if ((edges - started) % 1500 == 0) report_traffic($sformatf("four producers, cycle %0d", edges - started));
    end
    newest_reading = 0;
    if (!stuck) note($sformatf("no producer waited more than %0d cycles in %0d cycles of reads of the newest row", WAIT_LIMIT, phase_end - started));
    foreach (fetch[p]) while (fetch[p].outstanding() > 0) @(posedge clk);
    report_traffic("four fetch units on the newest row");
    drain();
    final_polls();
    check_status("four fetch units on the newest row");
  endtask

  // Poll a new row, and read it whole once it hits
  task automatic poll_new_row(input int port, input rrc_plan plan, input int limit, output bit hit, output int polls);
    rrc_item item;
    rrc_row row;
    rrc_item last;
    longint started;
    hit = 0;
    polls = 0;
    started = edges;
    forever begin
      request(port, OP_ACQUIRE, plan.tag, 0, 0, item);
      polls++;
      if (item.hit) break;
      row = model.by_tag.exists(plan.tag) ? model.by_tag[plan.tag] : null;
      if (row != null) begin
        if (row.last_time >= 0 && edges - row.last_time > limit) return;
      end
      if ((row == null || row.last_time < 0) && edges - started > 4 * limit) begin
        fail($sformatf("row 0x%04h was not written within %0d cycles", plan.tag, 4 * limit));
        return;
      end
      wait_edges(2);
    end
    hit = 1;
    for (int t = 0; t < TILES; t++) last = fetch[port].send(OP_READ, 0, item.answer_slot, t, PURPOSE_TEST);
    last = fetch[port].send(OP_RELEASE, 0, item.answer_slot, 0, PURPOSE_TEST);
    wait_item(last);
  endtask

  // A row just written stays in the cache behind older rows
  task automatic newest_row_phase();
    localparam int POLL_LIMIT = 1500;
    localparam int BULK_ROWS = 52;
    int idle_cycles[2] = '{850, 1000};
    rrc_plan stopped;
    rrc_plan plan;
    logic [31:0] value;
    longint started;
    int rows_before;
    int polls;
    bit hit;

    // Stop producer 1 after 40 beats
    stopped = make_plan(1, LENGTHS_TWELVE);
    producers[1].pause_beats = 40;
    producers[1].plans.push_back(stopped);
    started = edges;
    while (producers[1].sent < 40 || producers[1].valid) begin
      @(posedge clk);
      if (edges - started > 1000) begin
        fail("producer 1 did not write the first 40 beats of its row");
        finish_run();
      end
    end
    note($sformatf("producer 1 stopped after 40 beats of row 0x%04h", stopped.tag));

    // Wrap the ring until the stopped row is cancelled. Past the rows that
    // cannot fill the ring, producer 0 writes one row at a time and STATUS
    // is read after each, so that it stops within a row of the cancel and
    // the tail has not yet reached producer 1's spare page.
    poll_with_unit_zero();
    for (int r = 0; r < BULK_ROWS; r++) producers[0].plans.push_back(make_plan(0, LENGTHS_ONE));
    while (producers[0].busy()) @(posedge clk);
    do begin
      write_row(0, make_plan(0, LENGTHS_ONE));
      reg_read(ADDR_STATUS, value);
      if (producers[0].rows_done > BULK_ROWS + 40) begin
        fail($sformatf("STATUS.ROW_CANCEL still 0 after %0d rows of one page past producer 1's stopped row", producers[0].rows_done));
        finish_run();
      end
    end while (!value[STATUS_ROW_CANCEL]);
    report_traffic($sformatf("STATUS.ROW_CANCEL read 1 after %0d rows of producer 0", producers[0].rows_done));

    // Finish the cancelled row, then poll the next
    plan = make_plan(1, LENGTHS_ONE);
    foreach (plan.lengths[t]) plan.lengths[t] = producers[1].random.range(1, 3);
    producers[1].plans.push_back(plan);
    producers[1].pause_beats = -1;
    poll_new_row(2, plan, POLL_LIMIT, hit, polls);
    if (hit) begin
      note($sformatf("producer 1's row 0x%04h after the cancelled one hit after %0d polls and read back whole", plan.tag, polls));
    end else begin
      fail($sformatf("producer 1's row 0x%04h after its cancelled row missed %0d polls up to %0d cycles after its last beat, while the model saw %0d older sealed rows with no reference still held",
                     plan.tag, polls, POLL_LIMIT, idle_rows()));
    end
    started = edges;
    while (producers[1].busy() || !fetch[0].quiet() || fetch[0].held.size() > 0) begin
      @(posedge clk);
      if (edges - started > 6000) begin
        fail("producer 1 or fetch unit 0 still busy 6000 cycles after the new row was polled");
        finish_run();
      end
    end
    fetch[0].auto_mode = 0;
    auto_poll = 0;
    final_polls();
    check_status("new row after a cancelled one");

    // Write one row after an idle start
    foreach (idle_cycles[k]) begin
      empty_cache();
      for (int p = 1; p <= 2; p++) begin
        producers[p].length_mode = LENGTHS_LONG;
        producers[p].auto_rows = 1;
      end
      wait_edges(idle_cycles[k]);
      plan = make_plan(0, LENGTHS_ONE);
      foreach (plan.lengths[t]) plan.lengths[t] = producers[0].random.range(4, 8);
      rows_before = producers[1].rows_done + producers[2].rows_done;
      producers[0].plans.push_back(plan);
      poll_new_row(3, plan, POLL_LIMIT, hit, polls);
      if (hit) begin
        note($sformatf("producer 0 idle %0d cycles: row 0x%04h hit after %0d polls and read back whole", idle_cycles[k], plan.tag, polls));
      end else begin
        fail($sformatf("producer 0 idle %0d cycles: row 0x%04h missed %0d polls up to %0d cycles after its last beat, while producers 1 and 2 finished %0d rows",
                       idle_cycles[k], plan.tag, polls, POLL_LIMIT, producers[1].rows_done + producers[2].rows_done - rows_before));
      end
      report_traffic($sformatf("producer 0 idle %0d cycles", idle_cycles[k]));
      drain();
      final_polls();
      check_status($sformatf("producer 0 idle %0d cycles", idle_cycles[k]));
    end
  endtask

  // Beats taken per cycle over a window
  task automatic measure_writes(input int cycles, output real rate, output longint stalls);
    window_edges = 0;
    window_moves = 0;
    window_writes = 0;
    window_stalls = 0;
    window_idle = 0;
    measuring = 1;
    wait_edges(cycles);
    measuring = 0;
    rate = real'(window_writes) / real'(window_edges);
    stalls = window_stalls;
  endtask

  // Write throughput without reads
  task automatic write_rate_phase();
    localparam int WINDOW = 4000;
    real rate;
    longint stalls;

    // Measure one producer
    producers[0].length_mode = LENGTHS_TWELVE;
    producers[0].auto_rows = 1;
    wait_edges(300);
    measure_writes(WINDOW, rate, stalls);
    note($sformatf("producer 0 alone: %0d beats in %0d cycles, %0.3f a cycle, %0d cycles offered and not taken, %0d rows written",
                   window_writes, window_edges, rate, stalls, producers[0].rows_done));
    if (rate < 0.98)
      fail($sformatf("producer 0 writing alone took %0.3f segments a cycle over %0d cycles with wr0_valid high throughout (%0d cycles not ready), expected at least 0.98",
                     rate, WINDOW, stalls));

    // Measure four producers
    foreach (producers[p]) begin
      producers[p].length_mode = LENGTHS_TWELVE;
      producers[p].auto_rows = 1;
    end
    wait_edges(300);
    measure_writes(WINDOW, rate, stalls);
    note($sformatf("four producers: %0d beats in %0d cycles, %0.3f a cycle, %0d port cycles offered and not taken",
                   window_writes, window_edges, rate, stalls));
    if (rate < 3.95)
      fail($sformatf("four producers writing alone took %0.3f segments a cycle over %0d cycles with every wrN_valid high throughout (%0d port cycles not ready), expected at least 3.95",
                     rate, WINDOW, stalls));
    report_traffic("write rate");
    drain();
    final_polls();
    check_status("end of write rate");
  endtask

  // Core traffic from power-up with apb_clk stopped and apb_rst_n low
  task automatic apb_held_reset_phase();
    rrc_plan plan;
    rrc_item item;
    int slot;
    bit outputs_low;
    longint checked;

    // The APB registers keep their power-up state while apb_clk stands, and
    // a start of all zeros is the one state that hides a request
    if (!$test$plusargs("verilator+rand+reset+1") && !$test$plusargs("verilator+rand+reset+2")) begin
      fail("apb_held_reset needs flops that power up other than 0: add +verilator+rand+reset+2 and +verilator+seed+N, or +verilator+rand+reset+1");
      finish_run();
      return;
    end
    note("flops power up as +verilator+rand+reset sets them, with apb_clk stopped and apb_rst_n low");

    // Reset the core for seven cycles
    rst_n = 0;
    apb_rst_n = 0;
    fall_edge = 0;
    apb_fall_edge = 0;
    repeat (6) @(posedge clk);
    core_reset_release(0.37);
    checks_on = 1;

    // Check the APB outputs while apb_clk stands
    outputs_low = 1;
    checked = 0;
    fork
      while (apb_clock_stopped) begin
        @(negedge clk);
        checked++;
        if (outputs_low && (apb_pready !== 1'b0 || apb_prdata !== 32'b0 || apb_pslverr !== 1'b0)) begin
          fail($sformatf("apb_pready %b apb_prdata 0x%08h apb_pslverr %b while apb_rst_n is low and apb_clk stopped",
                         apb_pready, apb_prdata, apb_pslverr));
          outputs_low = 0;
        end
      end
    join_none
    wait_edges(10);

    // Write a row of 195 segments
    plan = make_plan(0, LENGTHS_ONE);
    foreach (plan.lengths[t]) plan.lengths[t] = t < 3 ? 7 : 6;
    write_row(0, plan);

    // Read tiles 0 and 1
    acquire_until_hit(3, plan.tag, item);
    slot = item.answer_slot;
    for (int t = 0; t < 2; t++) begin
      request(3, OP_READ, 0, slot, t, item);
      if (item.error_segments != 0)
        fail($sformatf("port 3: tile %0d came back with %0d of %0d segments flagged uncorrectable, with apb_rst_n low and no APB access made",
                       t, item.error_segments, item.segments));
    end
    request(3, OP_RELEASE, 0, slot, 0, item);
    wait_edges(40);
    note($sformatf("row 0x%04h of %0d segments written and tiles 0 and 1 read while APB was held in reset", plan.tag, model.by_tag[plan.tag].total));

    // Start apb_clk and end the APB reset
    apb_clock_stopped = 0;
    repeat (6) @(posedge apb_clk);
    #1.3ns;
    apb_rst_n = 1;
    repeat (6) @(posedge apb_clk);
    note($sformatf("apb_clk started and apb_rst_n released; APB outputs checked in %0d clk cycles before", checked));

    // Check the core registers
    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after power-up with APB held in reset");
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after power-up with APB held in reset");
    check_status("after power-up with APB held in reset");
  endtask

  // Run the test named on the command line
  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    rst_n = 0;
    apb_rst_n = 0;
    foreach (wr_valid[p]) begin
      wr_valid[p] = 0;
      wr_data[p] = 0;
      wr_tag[p] = 0;
      wr_tile[p] = 0;
      wr_length[p] = 0;
      wr_last[p] = 0;
      req_valid[p] = 0;
      req_op[p] = 0;
      req_tag[p] = 0;
      req_slot[p] = 0;
      req_tile[p] = 0;
      rsp_ready[p] = 1;
      h_rsp_valid[p] = 0;
      h_rsp_taken[p] = 0;
    end
    edges = 0;
    apb_edges = 0;
    checks_on = 0;
    auto_poll = 0;
    finished = 0;
    phase = 0;
    core_in_reset = 0;
    rise_pending = 0;
    write_beats = 0;
    read_segments = 0;
    last_progress = 0;
    measuring = 0;
    window_edges = 0;
    window_moves = 0;
    window_writes = 0;
    window_stalls = 0;
    window_idle = 0;
    stall_limit = 4000;
    streaming = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    apb_clock_stopped = test_name == "apb_held_reset";
    model = new();
    board = new(16'h0100 + 16'(seed % 64) * 16'h0100);
    foreach (producers[p]) producers[p] = new(p, model, board, 64'(seed) * 64'h100 + 64'(p));
    foreach (fetch[p]) fetch[p] = new(p, model, board, 64'(seed) * 64'h100 + 64'(p) + 64'h80);
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 100000;
    fork
      watchdog();
    join_none
    $display("rrc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload(0);
      "mixed": test_workload(1);
      "conflict": test_conflict();
      "requests": test_requests();
      "ring_full": test_ring_full();
      "cancel": test_cancel();
      "seal_race": test_seal_race();
      "ecc": test_ecc();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset(0);
      "apb_held_reset": test_apb_reset(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Report progress
  always @(posedge clk) begin
    if (edges > 0 && edges % 5000 == 0) report_traffic("progress");
  end

endmodule
