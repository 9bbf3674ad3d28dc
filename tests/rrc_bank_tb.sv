// Bank slice testbench
module rrc_bank_tb;
  import rrc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [BANK_ADDR_BITS-1:0] addr;
    logic [SEG_BITS-1:0]       data;
  } beat_t;

  typedef struct {
    int                        cycle;
    logic [1:0]                port;
    logic [BANK_ADDR_BITS-1:0] addr;
  } read_t;

  localparam int ENTRIES = 1 << BANK_ADDR_BITS;
  localparam int ERROR_NONE = 0;
  localparam int ERROR_SINGLE = 1;
  localparam int ERROR_DOUBLE = 2;

  // Run settings
  real   period_ns = 0.943;
  string test_name = "all";
  int    seed = 1;

  // Clock
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Stimulus
  logic                      rst_n = 1'b0;
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [3:0]                scan_in = '0;
  logic                      wr_valid [4];
  logic [BANK_ADDR_BITS-1:0] wr_addr [4];
  logic [SEG_BITS-1:0]       wr_data [4];
  logic                      rd_valid = 1'b0;
  logic [BANK_ADDR_BITS-1:0] rd_addr = '0;
  logic [1:0]                rd_port = '0;
  logic                      inject_valid = 1'b0;
  logic                      inject_double = 1'b0;

  // Responses
  logic [3:0]          scan_out;
  logic                alive;
  logic [3:0]          wr_credit;
  logic                write_due;
  logic                rdata_valid;
  logic [1:0]          rdata_port;
  logic [SEG_BITS-1:0] rdata;
  logic                rdata_corrected;
  logic                rdata_uncorrectable;
  logic                inject_taken;

  rrc_bank dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .alive              (alive),
    .wr0_valid          (wr_valid[0]),
    .wr0_addr           (wr_addr[0]),
    .wr0_data           (wr_data[0]),
    .wr1_valid          (wr_valid[1]),
    .wr1_addr           (wr_addr[1]),
    .wr1_data           (wr_data[1]),
    .wr2_valid          (wr_valid[2]),
    .wr2_addr           (wr_addr[2]),
    .wr2_data           (wr_data[2]),
    .wr3_valid          (wr_valid[3]),
    .wr3_addr           (wr_addr[3]),
    .wr3_data           (wr_data[3]),
    .wr_credit          (wr_credit),
    .rd_valid           (rd_valid),
    .rd_addr            (rd_addr),
    .rd_port            (rd_port),
    .write_due          (write_due),
    .rdata_valid        (rdata_valid),
    .rdata_port         (rdata_port),
    .rdata              (rdata),
    .rdata_corrected    (rdata_corrected),
    .rdata_uncorrectable(rdata_uncorrectable),
    .inject_valid       (inject_valid),
    .inject_double      (inject_double),
    .inject_taken       (inject_taken)
  );

  // Failure report
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, cycle, $time);
    $finish;
  endtask

  function automatic logic [SEG_BITS-1:0] random_segment();
    logic [SEG_BITS-1:0] value;
    for (int word = 0; word < SEG_BITS / 32; word++) begin
      value[32*word+:32] = $urandom();
    end
    return value;
  endfunction

  // Reference model state, as it stands after the last clock edge
  int                        cycle = 0;
  logic [2:0]                model_sync = '0;
  bit                        model_alive = 1'b0;
  bit [3:0]                  model_credit = '0;
  bit                        model_taken = 1'b0;
  bit                        model_read_valid = 1'b0;
  logic [BANK_ADDR_BITS-1:0] model_read_addr;
  logic [1:0]                model_read_port;
  bit                        model_access_valid = 1'b0;
  logic [1:0]                model_access_port;
  logic [SEG_BITS-1:0]       model_access_data;
  int                        model_access_error;
  bit                        model_access_known;
  bit                        model_fetch_valid = 1'b0;
  logic [1:0]                model_fetch_port;
  logic [SEG_BITS-1:0]       model_fetch_data;
  int                        model_fetch_error;
  bit                        model_fetch_known;
  bit                        model_rdata_valid = 1'b0;
  bit                        model_corrected = 1'b0;
  bit                        model_uncorrectable = 1'b0;
  logic [1:0]                model_rdata_port;
  logic [SEG_BITS-1:0]       model_rdata;
  bit                        model_rdata_known = 1'b0;
  bit                        model_rdata_loaded = 1'b1;
  int                        model_last_queue = 3;
  bit                        model_write_valid = 1'b0;
  int                        model_write_source;
  beat_t                     model_write_beat;
  bit                        model_inject_level = 1'b0;
  bit                        model_inject_double = 1'b0;
  bit                        model_inject_used = 1'b0;
  beat_t                     model_queue [4][$];
  logic [SEG_BITS-1:0]       mem_data [ENTRIES];
  int                        mem_error [ENTRIES];
  bit                        mem_written [ENTRIES];
  int                        written_list [$];
  read_t                     read_track [$];

  // Figures
  int writes_done [4] = '{0, 0, 0, 0};
  int reads_done = 0;
  int corrections_seen = 0;
  int uncorrectables_seen = 0;

  // Step the reference model at each rising edge
  always @(posedge clk) begin
    bit       reset_now;
    bit       hold_now;
    bit [3:0] grant;
    bit       write_now;
    bit       load_open;
    bit       armed;
    int       queue;
    beat_t    beat;
    logic [SEG_BITS-1:0] access_data;
    int       access_error;
    bit       access_known;

    cycle++;
    reset_now = test_mode ? !rst_n : !model_sync[2];
    hold_now = test_mode ? !rst_n : !(model_sync[1] && model_sync[2]);
    model_sync = {model_sync[1:0], rst_n};

    // Arbitrate: read first, then the write register, which refills from
    // the filled queues in round robin
    write_now = model_write_valid && !model_read_valid;
    load_open = !model_write_valid || write_now;
    grant = '0;
    queue = 0;
    if (load_open) begin
      for (int step = 1; step <= 4; step++) begin
        int candidate;
        candidate = (model_last_queue + step) % 4;
        if (grant == '0 && model_queue[candidate].size() > 0) begin
          grant[candidate] = 1'b1;
          queue = candidate;
        end
      end
    end
    armed = model_inject_level && !model_inject_used;

    // Sample the macro read before any write of this edge
    access_data = mem_data[model_read_addr];
    access_error = mem_error[model_read_addr];
    access_known = mem_written[model_read_addr];

    if (write_now) begin
      beat = model_write_beat;
      mem_data[beat.addr] = beat.data;
      mem_error[beat.addr] = !armed ? ERROR_NONE : model_inject_double ? ERROR_DOUBLE : ERROR_SINGLE;
      if (!mem_written[beat.addr]) begin
        written_list.push_back(int'(beat.addr));
      end
      mem_written[beat.addr] = 1'b1;
    end

    model_rdata_loaded = reset_now || model_fetch_valid;

    if (reset_now) begin
      model_alive = 1'b0;
      model_credit = '0;
      model_taken = 1'b0;
      model_read_valid = 1'b0;
      model_access_valid = 1'b0;
      model_fetch_valid = 1'b0;
      model_rdata_valid = 1'b0;
      model_corrected = 1'b0;
      model_uncorrectable = 1'b0;
      model_rdata_known = 1'b0;
      model_last_queue = 3;
      model_write_valid = 1'b0;
      model_inject_level = 1'b0;
      model_inject_used = 1'b0;
      for (int index = 0; index < 4; index++) begin
        model_queue[index].delete();
      end
      foreach (mem_written[index]) begin
        mem_written[index] = 1'b0;
      end
      written_list.delete();
      read_track.delete();
    end else begin
      model_alive = !hold_now;
      model_taken = write_now && armed && !hold_now;

      // Output register
      model_rdata_valid = model_fetch_valid && !hold_now;
      model_corrected = model_rdata_valid && model_fetch_error == ERROR_SINGLE;
      model_uncorrectable = model_rdata_valid && model_fetch_error == ERROR_DOUBLE;
      if (model_fetch_valid) begin
        model_rdata = model_fetch_data;
        model_rdata_port = model_fetch_port;
        model_rdata_known = model_fetch_known;
      end

      // Macro data register
      model_fetch_valid = model_access_valid;
      model_fetch_port = model_access_port;
      if (model_access_valid) begin
        model_fetch_data = model_access_data;
        model_fetch_error = model_access_error;
        model_fetch_known = model_access_known;
      end

      // Macro access
      model_access_valid = model_read_valid;
      model_access_port = model_read_port;
      model_access_data = access_data;
      model_access_error = access_error;
      model_access_known = access_known;

      // Input registers
      model_read_valid = rd_valid;
      model_read_addr = rd_addr;
      model_read_port = rd_port;
      // Count latency from the cycle in which rd_valid was driven
      if (rd_valid) begin
        read_track.push_back('{cycle - 1, rd_port, rd_addr});
      end
      for (int index = 0; index < 4; index++) begin
        if (wr_valid[index]) begin
          model_queue[index].push_back({wr_addr[index], wr_data[index]});
        end
      end

      // Write register, arbiter and injection state
      if (grant != '0) begin
        model_write_beat = model_queue[queue].pop_front();
        model_write_source = queue;
        model_write_valid = 1'b1;
        model_last_queue = queue;
      end else if (write_now) begin
        model_write_valid = 1'b0;
      end
      model_inject_used = model_inject_level && (model_inject_used || write_now);
      model_inject_level = inject_valid;

      // Credit the write that the macros take in the next cycle
      model_credit = '0;
      model_credit[model_write_source] = model_write_valid && !model_read_valid && !hold_now;
    end
    model_inject_double = inject_double;
  end

  // Bench bookkeeping
  bit                  checking = 1'b0;
  int                  outstanding [4] = '{0, 0, 0, 0};
  int                  credit_order [$];
  logic [SEG_BITS-1:0] previous_rdata;
  logic [1:0]          previous_rdata_port;
  logic [SEG_BITS-1:0] expected_data [$];
  int                  taken_seen = 0;

  // Compare every output after each rising edge
  always @(negedge clk) begin
    if (checking) begin
      if (scan_out !== 4'b0000) fail("scan_out is not 0");
      if (write_due !== 1'b0) fail("write_due is not 0");
      if (alive !== model_alive) fail($sformatf("alive is %b, expected %b", alive, model_alive));
      if (wr_credit !== model_credit) fail($sformatf("wr_credit is %b, expected %b", wr_credit, model_credit));
      if (inject_taken !== model_taken) fail($sformatf("inject_taken is %b, expected %b", inject_taken, model_taken));
      if (rdata_valid !== model_rdata_valid) fail($sformatf("rdata_valid is %b, expected %b", rdata_valid, model_rdata_valid));
      if (rdata_corrected !== model_corrected) fail($sformatf("rdata_corrected is %b, expected %b", rdata_corrected, model_corrected));
      if (rdata_uncorrectable !== model_uncorrectable) begin
        fail($sformatf("rdata_uncorrectable is %b, expected %b", rdata_uncorrectable, model_uncorrectable));
      end
      if (model_rdata_valid && !model_rdata_known) fail("bench read an address that was never written");
      if (model_rdata_known && rdata !== model_rdata) fail($sformatf("rdata is %h, expected %h", rdata, model_rdata));
      if (model_rdata_known && rdata_port !== model_rdata_port) fail($sformatf("rdata_port is %0d, expected %0d", rdata_port, model_rdata_port));
      if (!model_rdata_loaded && (rdata !== previous_rdata || rdata_port !== previous_rdata_port)) begin
        fail("rdata or rdata_port changed without a read");
      end

      // Check latency and port against the read issue order
      if (rdata_valid) begin
        read_t issued;
        if (read_track.size() == 0) fail("rdata_valid without a read");
        issued = read_track.pop_front();
        if (cycle - issued.cycle != 4) fail($sformatf("read latency %0d cycles", cycle - issued.cycle));
        if (rdata_port !== issued.port) fail("rdata_port differs from rd_port of the read");
        if (expected_data.size() > 0) begin
          logic [SEG_BITS-1:0] expected;
          expected = expected_data.pop_front();
          if (rdata !== expected) begin
            fail($sformatf("read of address %0d returned %h, written %h", issued.addr, rdata, expected));
          end
        end
        reads_done++;
        corrections_seen += int'(rdata_corrected);
        uncorrectables_seen += int'(rdata_uncorrectable);
      end

      // Count credits against the beats sent
      for (int queue = 0; queue < 4; queue++) begin
        if (wr_credit[queue]) begin
          if (outstanding[queue] == 0) fail($sformatf("credit on queue %0d without a beat", queue));
          outstanding[queue]--;
          writes_done[queue]++;
          credit_order.push_back(queue);
        end
      end
      if (inject_taken) begin
        taken_seen++;
      end
    end
    previous_rdata = rdata;
    previous_rdata_port = rdata_port;
  end

  // Stimulus helpers
  task automatic tick();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // Tell whether the next edge resets the bank, from the model's synchronizer
  function automatic bit next_edge_resets();
    return test_mode ? !rst_n : !model_sync[2];
  endfunction

  task automatic idle_inputs();
    for (int queue = 0; queue < 4; queue++) begin
      wr_valid[queue] = 1'b0;
      wr_addr[queue] = BANK_ADDR_BITS'($urandom());
      wr_data[queue] = random_segment();
    end
    rd_valid = 1'b0;
    rd_addr = BANK_ADDR_BITS'($urandom());
    rd_port = 2'($urandom());
  endtask

  task automatic send_beat(input int queue, input int addr, input logic [SEG_BITS-1:0] data);
    if (outstanding[queue] >= WQ_DEPTH) fail("bench exceeded its credits");
    wr_valid[queue] = 1'b1;
    wr_addr[queue] = BANK_ADDR_BITS'(addr);
    wr_data[queue] = data;
    outstanding[queue]++;
  endtask

  task automatic send_read(input int addr, input bit compare, input logic [SEG_BITS-1:0] data);
    rd_valid = 1'b1;
    rd_addr = BANK_ADDR_BITS'(addr);
    rd_port = 2'($urandom());
    if (compare) begin
      expected_data.push_back(data);
    end
  endtask

  // Drive garbage while the next edge resets the bank, and forget the credits
  task automatic reset_garbage();
    for (int queue = 0; queue < 4; queue++) begin
      wr_valid[queue] = 1'($urandom());
      outstanding[queue] = 0;
    end
    rd_valid = 1'($urandom());
    inject_valid = 1'($urandom());
    inject_double = 1'($urandom());
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] != 0) begin
      idle_inputs();
      tick();
      waited++;
      if (waited > limit) fail("queued beats were not written");
    end
    while (read_track.size() != 0) begin
      idle_inputs();
      tick();
    end
  endtask

  // Power-up reset, then wait for alive
  task automatic power_up();
    int edges;
    rst_n = 1'b0;
    idle_inputs();
    repeat (4) begin
      tick();
    end
    checking = 1'b1;
    repeat (4) begin
      reset_garbage();
      tick();
    end
    $display("rrc_bank_tb: releasing reset");
    rst_n = 1'b1;
    edges = 0;
    while (!alive) begin
      if (next_edge_resets()) begin
        reset_garbage();
      end else begin
        idle_inputs();
      end
      tick();
      edges++;
      if (edges > 10) fail("alive did not rise");
    end
    if (edges != 4) fail($sformatf("alive rose %0d edges after reset release, expected 4", edges));
    idle_inputs();
    inject_valid = 1'b0;
  endtask

  // Read back a list of addresses and compare with the beats last sent
  task automatic read_back(input int addrs [$], input logic [SEG_BITS-1:0] last_sent [ENTRIES], input int gap_percent);
    foreach (addrs[index]) begin
      idle_inputs();
      send_read(addrs[index], 1'b1, last_sent[addrs[index]]);
      tick();
      while ($urandom_range(99) < gap_percent) begin
        idle_inputs();
        tick();
      end
    end
    idle_inputs();
    wait_drained(100);
    if (expected_data.size() != 0) fail("reads were lost");
  endtask

  // Check that credits in a window follow round robin over full queues
  task automatic check_round_robin(input int first, input int count, input int start_queue);
    for (int index = 0; index < count; index++) begin
      if (credit_order[first + index] != (start_queue + index) % 4) begin
        fail($sformatf("credit %0d went to queue %0d, round robin expects %0d",
                       index, credit_order[first + index], (start_queue + index) % 4));
      end
    end
  endtask

  // Every producer writes every address of its own, then reads all back
  task automatic test_basic();
    logic [SEG_BITS-1:0] last_sent [ENTRIES];
    logic [SEG_BITS-1:0] earlier [ENTRIES];
    int                  pending [4][$];
    int                  all_addrs [$];
    int                  first;
    int                  start_queue;
    int                  busy;

    $display("rrc_bank_tb: basic: writing all %0d bank addresses from four producers", ENTRIES);
    for (int addr = 0; addr < ENTRIES; addr++) begin
      pending[(addr >> 1) % 4].push_back(addr);
      all_addrs.push_back(addr);
    end
    first = credit_order.size();
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0) begin
      idle_inputs();
      for (int queue = 0; queue < 4; queue++) begin
        if (pending[queue].size() > 0 && outstanding[queue] < WQ_DEPTH) begin
          int addr;
          addr = pending[queue].pop_front();
          last_sent[addr] = random_segment();
          send_beat(queue, addr, last_sent[addr]);
        end
      end
      tick();
    end
    wait_drained(100);
    check_round_robin(first, 4, 0);
    if (writes_done[0] + writes_done[1] + writes_done[2] + writes_done[3] != ENTRIES) fail("writes were lost");

    $display("rrc_bank_tb: basic: reading back in random order, back to back");
    all_addrs.shuffle();
    read_back(all_addrs, last_sent, 0);
    $display("rrc_bank_tb: basic: reading back with gaps");
    all_addrs.shuffle();
    read_back(all_addrs, last_sent, 40);

    // Fill every queue behind a stream of reads, which still see the old data
    $display("rrc_bank_tb: basic: filling the queues behind reads");
    all_addrs.delete();
    earlier = last_sent;
    busy = credit_order.size();
    for (int round = 0; round < WQ_DEPTH + 12; round++) begin
      int addr;
      idle_inputs();
      addr = $urandom_range(ENTRIES - 1);
      send_read(addr, 1'b1, earlier[addr]);
      if (round < WQ_DEPTH) begin
        for (int queue = 0; queue < 4; queue++) begin
          addr = 2 * (4 * round + queue) + int'($urandom_range(1));
          last_sent[addr] = random_segment();
          send_beat(queue, addr, last_sent[addr]);
          all_addrs.push_back(addr);
        end
      end
      tick();
    end
    if (credit_order.size() != busy) fail("a write took the bank while reads were waiting");
    for (int queue = 0; queue < 4; queue++) begin
      if (outstanding[queue] != WQ_DEPTH) fail("queue drained during reads");
    end
    start_queue = (credit_order.size() > 0) ? (credit_order[$] + 1) % 4 : 0;
    first = credit_order.size();
    wait_drained(100);
    check_round_robin(first, 4 * WQ_DEPTH, start_queue);
    read_back(all_addrs, last_sent, 10);

    // Two producers only, sharing the bank in turn
    $display("rrc_bank_tb: basic: producers 1 and 3 alternate");
    first = credit_order.size();
    for (int queue = 1; queue < 4; queue += 2) begin
      for (int index = 0; index < 8; index++) begin
        pending[queue].push_back(2 * (8 * queue + index));
      end
    end
    while (pending[1].size() + pending[3].size() != 0) begin
      idle_inputs();
      for (int queue = 1; queue < 4; queue += 2) begin
        if (pending[queue].size() > 0 && outstanding[queue] < WQ_DEPTH) begin
          int addr;
          addr = pending[queue].pop_front();
          last_sent[addr] = random_segment();
          send_beat(queue, addr, last_sent[addr]);
        end
      end
      tick();
    end
    wait_drained(100);
    if (credit_order.size() - first != 16) fail("credits lost with two producers");
    for (int index = first; index < credit_order.size() - 1; index++) begin
      if (credit_order[index + 1] == credit_order[index]) fail("a producer was served twice in a row");
    end
  endtask

  // Mixed traffic with injections and resets, kept up on every edge that
  // does not reset the bank
  task automatic random_traffic(input int cycles, input int resets, input bit allow_test_mode);
    int write_percent [4];
    int read_percent;
    int reset_at [$];
    int low_left;

    for (int index = 0; index < resets; index++) begin
      reset_at.push_back($urandom_range(cycles - 100, 200));
    end
    low_left = 0;
    for (int count = 0; count < cycles; count++) begin
      if (count % 500 == 0) begin
        for (int queue = 0; queue < 4; queue++) begin
          write_percent[queue] = $urandom_range(100);
        end
        read_percent = $urandom_range(100);
        $display("rrc_bank_tb: random: cycle %0d, reads %0d%%, writes %0d/%0d/%0d/%0d%%", count, read_percent,
                 write_percent[0], write_percent[1], write_percent[2], write_percent[3]);
      end

      // Pull rst_n for one to eight cycles, half of them for a single cycle
      foreach (reset_at[index]) begin
        if (reset_at[index] == count && rst_n) begin
          test_mode = allow_test_mode && $urandom_range(3) == 0;
          low_left = $urandom_range(1) == 0 ? 1 : $urandom_range(8, 2);
          $display("rrc_bank_tb: random: reset for %0d cycles, test_mode %b", low_left, test_mode);
        end
      end
      rst_n = low_left == 0;
      if (low_left > 0) begin
        low_left--;
      end
      if (test_mode && rst_n && model_sync == 3'b111) begin
        test_mode = 1'b0;
      end

      idle_inputs();
      if (next_edge_resets()) begin
        reset_garbage();
      end else begin
        if (written_list.size() > 0 && $urandom_range(99) < read_percent) begin
          send_read(written_list[$urandom_range(written_list.size() - 1)], 1'b0, 0);
        end
        for (int queue = 0; queue < 4; queue++) begin
          if (outstanding[queue] < WQ_DEPTH && $urandom_range(99) < write_percent[queue]) begin
            send_beat(queue, $urandom_range(ENTRIES - 1), random_segment());
          end
        end
        if ($urandom_range(99) < 3) begin
          inject_valid = ~inject_valid;
          if (inject_valid) begin
            inject_double = 1'($urandom());
          end
        end else if ($urandom_range(99) < 10) begin
          inject_double = 1'($urandom());
        end
      end
      tick();
    end
    rst_n = 1'b1;
    inject_valid = 1'b0;
    while (test_mode || !alive) begin
      idle_inputs();
      if (next_edge_resets()) begin
        reset_garbage();
      end
      if (test_mode && model_sync == 3'b111) begin
        test_mode = 1'b0;
      end
      tick();
    end
    wait_drained(200);
  endtask

  // Write, inject and read back
  task automatic test_ecc();
    logic [SEG_BITS-1:0] last_sent [ENTRIES];
    int                  addrs [$];
    int                  taken_before;
    int                  corrected_before;
    int                  uncorrectable_before;

    // Walk a one and a zero through every data bit
    $display("rrc_bank_tb: ecc: walking one and zero through all %0d data bits", SEG_BITS);
    for (int position = 0; position < SEG_BITS; position++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int addr;
        int queue;
        addr = 2 * position + polarity;
        queue = (position + polarity) % 4;
        last_sent[addr] = polarity == 0 ? SEG_BITS'(1) << position : ~(SEG_BITS'(1) << position);
        while (outstanding[queue] >= WQ_DEPTH) begin
          idle_inputs();
          tick();
        end
        idle_inputs();
        send_beat(queue, addr, last_sent[addr]);
        addrs.push_back(addr);
        tick();
      end
    end
    wait_drained(100);
    corrected_before = corrections_seen;
    uncorrectable_before = uncorrectables_seen;
    read_back(addrs, last_sent, 0);
    if (corrections_seen != corrected_before || uncorrectables_seen != uncorrectable_before) begin
      fail("error flagged on clean data");
    end

    // One injection for each rise, held high across many writes
    for (int kind = 0; kind < 2; kind++) begin
      $display("rrc_bank_tb: ecc: %s injection held across 24 writes", kind == 0 ? "single" : "double");
      addrs.delete();
      taken_before = taken_seen;
      corrected_before = corrections_seen;
      uncorrectable_before = uncorrectables_seen;
      idle_inputs();
      inject_valid = 1'b1;
      inject_double = kind == 1;
      tick();
      for (int index = 0; index < 24; index++) begin
        int addr;
        int queue;
        queue = index % 4;
        addr = 64 * kind + 2 * index + (index & 1) + 300;
        while (outstanding[queue] >= WQ_DEPTH) begin
          idle_inputs();
          tick();
        end
        idle_inputs();
        last_sent[addr] = random_segment();
        send_beat(queue, addr, last_sent[addr]);
        addrs.push_back(addr);
        tick();
      end
      wait_drained(100);
      inject_valid = 1'b0;
      if (taken_seen - taken_before != 1) fail($sformatf("%0d injections for one rise", taken_seen - taken_before));
      read_back(addrs, last_sent, 20);
      if (kind == 0 && (corrections_seen - corrected_before != 1 || uncorrectables_seen != uncorrectable_before)) begin
        fail("single injection was not corrected exactly once");
      end
      if (kind == 1 && (uncorrectables_seen - uncorrectable_before != 1 || corrections_seen != corrected_before)) begin
        fail("double injection was not flagged exactly once");
      end
    end

    // Pulse inject_valid between writes
    $display("rrc_bank_tb: ecc: one injection per rise of inject_valid");
    addrs.delete();
    taken_before = taken_seen;
    for (int index = 0; index < 12; index++) begin
      int addr;
      addr = 2 * index + 400;
      idle_inputs();
      inject_valid = 1'b1;
      inject_double = index % 3 == 0;
      last_sent[addr] = random_segment();
      send_beat(index % 4, addr, last_sent[addr]);
      addrs.push_back(addr);
      tick();
      idle_inputs();
      repeat (3) begin
        tick();
      end
      inject_valid = 1'b0;
      tick();
    end
    wait_drained(100);
    if (taken_seen - taken_before != 12) fail($sformatf("%0d injections for 12 rises", taken_seen - taken_before));
    read_back(addrs, last_sent, 0);

    // An injection withdrawn before any write is not used
    $display("rrc_bank_tb: ecc: withdrawn injection");
    taken_before = taken_seen;
    idle_inputs();
    inject_valid = 1'b1;
    repeat (3) begin
      tick();
    end
    inject_valid = 1'b0;
    tick();
    idle_inputs();
    send_beat(0, 500, random_segment());
    tick();
    idle_inputs();
    wait_drained(100);
    if (taken_seen != taken_before) fail("withdrawn injection was used");
  endtask

  // Directed reset checks
  task automatic test_reset();
    int edges;

    for (int mode = 0; mode < 2; mode++) begin
      $display("rrc_bank_tb: reset: entry during traffic, test_mode %0d", mode);
      random_traffic(300, 0, 1'b0);

      // Store a segment with flipped check bits
      idle_inputs();
      inject_valid = 1'b1;
      inject_double = 1'($urandom());
      send_beat(0, ENTRIES - 1, random_segment());
      tick();
      wait_drained(100);
      inject_valid = 1'b0;
      tick();

      // Queue a beat for every producer behind two reads of that segment, then
      // pull rst_n. The first read and an injected write reach their output
      // registers on the edge that holds the ports.
      test_mode = 1'(mode);
      idle_inputs();
      for (int queue = 0; queue < 4; queue++) begin
        send_beat(queue, $urandom_range(ENTRIES - 2), random_segment());
      end
      send_read(ENTRIES - 1, 1'b0, 0);
      inject_valid = 1'b1;
      tick();
      rst_n = 1'b0;
      edges = 0;
      while (alive) begin
        if (next_edge_resets()) begin
          reset_garbage();
        end else begin
          idle_inputs();
          if (edges == 0) begin
            send_read(ENTRIES - 1, 1'b0, 0);
          end
        end
        tick();
        edges++;
        if (edges > 6) fail("alive did not fall");
      end
      if (edges != (mode == 0 ? 3 : 1)) fail($sformatf("alive fell %0d edges after rst_n", edges));
      if (wr_credit != '0 || rdata_valid || inject_taken) fail("pulses while alive is low");
      repeat (5) begin
        reset_garbage();
        tick();
      end

      // Release and wait for alive
      rst_n = 1'b1;
      edges = 0;
      while (!alive) begin
        if (next_edge_resets()) begin
          reset_garbage();
        end else begin
          idle_inputs();
        end
        tick();
        edges++;
        if (edges > 10) fail("alive did not rise");
      end
      if (edges != (mode == 0 ? 4 : 1)) fail($sformatf("alive rose %0d edges after release", edges));
      idle_inputs();
      inject_valid = 1'b0;
      repeat (8) begin
        tick();
        if (wr_credit != '0 || rdata_valid || inject_taken) fail("activity left over from before reset");
      end
      test_mode = 1'b0;
      repeat (4) begin
        tick();
      end
    end

    $display("rrc_bank_tb: reset: traffic with resets");
    random_traffic(4000, 12, 1'b1);
  endtask

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    fail("watchdog expired");
  end

  // Test sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("rrc_bank_tb: test %s, WQ_DEPTH %0d, period %0.3f ns", test_name, WQ_DEPTH, period_ns);
    if (!(test_name inside {"basic", "random", "ecc", "reset", "all"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    power_up();

    if (test_name == "basic" || test_name == "all") begin
      test_basic();
    end
    if (test_name == "random" || test_name == "all") begin
      random_traffic(30000, 10, 1'b1);
    end
    if (test_name == "ecc" || test_name == "all") begin
      test_ecc();
    end
    if (test_name == "reset" || test_name == "all") begin
      test_reset();
    end

    idle_inputs();
    repeat (8) begin
      tick();
    end
    if (reads_done == 0 || writes_done[0] == 0 || writes_done[1] == 0 || writes_done[2] == 0 || writes_done[3] == 0) begin
      fail("no traffic was checked");
    end
    $display("rrc_bank_tb: %0d writes (%0d/%0d/%0d/%0d), %0d reads, %0d injections, %0d corrected, %0d uncorrectable",
             writes_done[0] + writes_done[1] + writes_done[2] + writes_done[3],
             writes_done[0], writes_done[1], writes_done[2], writes_done[3],
             reads_done, taken_seen, corrections_seen, uncorrectables_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
