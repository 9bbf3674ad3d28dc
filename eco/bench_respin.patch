--- a/tb/rrc_ref_model.sv
+++ b/tb/rrc_ref_model.sv
@@ -37,6 +37,7 @@
   localparam int STATUS_ECC_UNCORR = 1;
   localparam int STATUS_ROW_CANCEL = 2;
   localparam int STATUS_PAGE_WAIT = 3;
+  localparam int STATUS_RING_FULL = 4;
 
   // Mix a 64-bit value (splitmix64 finalizer)
   function automatic logic [63:0] mix64(logic [63:0] value);
@@ -230,6 +231,7 @@
     bit [3:0] control;
     bit [2:0] status_must;
     longint cancel_clear_time;
+    bit ring_full_must;
 
     // Statistics
     int rows_completed;
@@ -254,6 +256,7 @@
       control = 0;
       status_must = 0;
       cancel_clear_time = 0;
+      ring_full_must = 0;
       armed_kind = 0;
       armed_bank = 0;
       clear_state();
@@ -296,6 +299,7 @@
       control = 0;
       status_must = 0;
       cancel_clear_time = now;
+      ring_full_must = 0;
     endfunction
 
     function void core_release();
@@ -702,6 +706,17 @@
       return 0;
     endfunction
 
+    // True once enough pages were opened for the ring to have been full. A
+    // producer waits only for the tail, which needs every page in use, and
+    // two spare pages of each producer are allowed for. A spare that falls
+    // 8 pages behind the head is returned as a dead page that only the tail
+    // frees, and a producer asks again only when a beat needs a page, so
+    // each producer holds at most one dead page for each page that it
+    // opened, and one more.
+    function bit ring_full_possible();
+      return 2 * page_starts.size() + 3 * PORTS >= PAGES;
+    endfunction
+
     function void clear_status(bit [2:0] bits);
       status_must &= ~bits;
       if (bits[STATUS_ROW_CANCEL]) cancel_clear_time = now;
--- a/tb/rrc_tb.sv
+++ b/tb/rrc_tb.sv
@@ -209,6 +209,13 @@
   longint apb_setup_edge;
   longint apb_done_edge;
 
+  // Read stream and beat edges of the write wait run
+  bit stream_watch;
+  longint stream_start;
+  int stream_log[$];
+  bit beat_watch;
+  longint beat_edges[PORTS][$];
+
   // Report a bench failure
   function automatic void fail(string message);
     model.fail(message);
@@ -408,6 +415,7 @@
     foreach (producers[p]) begin
       if (wr_valid[p] && s_wr_ready[p] === 1'b1) begin
         producers[p].transfer(next_edge);
+        if (beat_watch) beat_edges[p].push_back(next_edge);
         write_beats++;
         fires++;
         if (producers[p].completed.size() > 0) begin
@@ -438,6 +446,15 @@
       end
     end
 
+    // Log the segments that ports 1 to 3 hand out at each edge
+    if (stream_watch) begin
+      if (stream_log.size() == 0) stream_start = next_edge;
+      stream_log.push_back(0);
+      for (int p = 1; p < PORTS; p++) begin
+        if (s_rsp_valid[p] === 1'b1 && rsp_ready[p] && s_rsp_kind[p] == KIND_SEGMENT) stream_log[stream_log.size() - 1]++;
+      end
+    end
+
     // Count moves through the banks
     if (measuring) begin
       window_edges++;
@@ -586,7 +603,10 @@
     logic [31:0] value;
     bit cancel_free;
     reg_read(ADDR_STATUS, value);
-    if (value[31:4] !== 0) fail($sformatf("%s: STATUS reserved bits set (0x%08h)", what, value));
+    if (value[31:5] !== 0) fail($sformatf("%s: STATUS reserved bits set (0x%08h)", what, value));
+    if (model.ring_full_must && !value[STATUS_RING_FULL]) fail($sformatf("%s: STATUS.RING_FULL clear after producers were seen waiting", what));
+    if (!model.ring_full_possible() && value[STATUS_RING_FULL])
+      fail($sformatf("%s: STATUS.RING_FULL set, but too few pages were opened for the ring to fill", what));
     if (value[STATUS_PAGE_WAIT] !== 1'b0) fail($sformatf("%s: STATUS.PAGE_WAIT set with no producer waiting", what));
     if (value[1:0] !== model.status_must[1:0])
       fail($sformatf("%s: STATUS ECC bits %b, expected %b", what, value[1:0], model.status_must[1:0]));
@@ -982,7 +1002,7 @@
     end else begin
       repeat (2) begin
         wait_edges(1000);
-        reg_expect(ADDR_STATUS, 32'b0, 32'hffff_fff3, "STATUS under traffic");
+        reg_expect(ADDR_STATUS, 32'b0, 32'hffff_ffe3, "STATUS under traffic");
       end
       slot_reuse_check(2);
     end
@@ -1062,7 +1082,10 @@
       end
       waited = edges - last_edge;
       note($sformatf("producer %0d: next row began %0d cycles after the last beat of the row before", k, waited));
-      if (waited > 12)
+
+      // The first beat is for bank 0, which no read holds, so it waits for
+      // the port's own registers alone, whatever the row before
+      if (waited > 4)
         fail($sformatf("producer %0d: first beat of the next row waited %0d cycles behind a row still being stored", k, waited));
     end
 
@@ -1303,6 +1326,156 @@
     write_rate_phase();
   endtask
 
+
+  // Keep ports 1 to 3 reading the tiles of one bank, up to 8 reads each
+  task automatic stream_bank(input int slot, input int bank);
+    rrc_item item;
+    int pick;
+    pick = 0;
+    while (streaming) begin
+      for (int p = 1; p < PORTS; p++) begin
+        if (fetch[p].outstanding() < 8) begin
+          item = fetch[p].send(OP_READ, 0, slot, bank + BANKS * (pick % 4), PURPOSE_TEST);
+          pick++;
+        end
+      end
+      @(posedge clk);
+    end
+    for (int p = 1; p < PORTS; p++) while (fetch[p].outstanding() > 0) @(posedge clk);
+  endtask
+
+  // Edges of the logged stream at which no segment was handed out
+  function automatic void stream_holes(output longint holes[$]);
+    holes.delete();
+    foreach (stream_log[i]) if (stream_log[i] == 0) holes.push_back(stream_start + i);
+  endfunction
+
+  // Start logging the stream and the beats
+  function automatic void watch_start();
+    stream_log.delete();
+    foreach (beat_edges[p]) beat_edges[p].delete();
+    stream_watch = 1;
+    beat_watch = 1;
+  endfunction
+
+  // Wait until the producers in the mask have finished their rows
+  task automatic wait_rows(input bit [PORTS-1:0] mask, input int done_before[PORTS], input int limit, input int bank);
+    longint started;
+    bit busy;
+    started = edges;
+    do begin
+      @(posedge clk);
+      busy = 0;
+      foreach (producers[p]) if (mask[p] && producers[p].rows_done == done_before[p]) busy = 1;
+      if (busy && edges - started > limit) begin
+        foreach (producers[p]) begin
+          if (mask[p] && producers[p].rows_done == done_before[p])
+            fail($sformatf("producer %0d: row not accepted within %0d cycles while ports 1 to 3 read bank %0d (%0d beats taken)",
+                           p, limit, bank, beat_edges[p].size()));
+        end
+        streaming = 0;
+        finish_run();
+      end
+    end while (busy);
+  endtask
+
+  // Each bank in turn is read in every cycle by ports 1 to 3 while the
+  // producers write rows of one-segment tiles, so that every beat for that
+  // bank is held back by reads. A held write goes in the cycle after its
+  // third waiting cycle, through a read slot that the directory leaves
+  // empty. Ports 1 to 3 read nothing but this bank and take every answer at
+  // once, so each empty slot shows as one edge without a segment on them.
+  task automatic test_write_wait();
+    rrc_plan reader_plan;
+    rrc_plan plans[PORTS];
+    rrc_item item;
+    rrc_item last;
+    longint holes[$];
+    int done_before[PORTS];
+    int slot;
+    int offset;
+    int first_offset;
+    int gap;
+    int steady;
+    power_up();
+    hold_reader_row(reader_plan, slot);
+    first_offset = -1;
+    for (int bank = 0; bank < BANKS; bank++) begin
+
+      // Check that the reads alone fill every cycle of the bank
+      streaming = 1;
+      fork
+        stream_bank(slot, bank);
+      join_none
+      wait_edges(60);
+      watch_start();
+      wait_edges(100);
+      stream_holes(holes);
+      if (holes.size() != 0) begin
+        fail($sformatf("reads of bank %0d left %0d of 100 cycles without a segment, so no write is held back", bank, holes.size()));
+        streaming = 0;
+        finish_run();
+      end
+
+      // One producer: each of its 8 beats for this bank takes one read slot,
+      // at the same distance from the beat
+      watch_start();
+      foreach (producers[p]) done_before[p] = producers[p].rows_done;
+      plans[bank] = make_plan(bank, LENGTHS_ONE);
+      producers[bank].plans.push_back(plans[bank]);
+      wait_rows(4'b1 << bank, done_before, 1500, bank);
+      wait_edges(60);
+      stream_holes(holes);
+      if (holes.size() != TILES / BANKS) begin
+        fail($sformatf("bank %0d: %0d read slots went to the %0d held beats of producer %0d", bank, holes.size(), TILES / BANKS, bank));
+      end else begin
+        foreach (holes[i]) begin
+          offset = int'(holes[i] - beat_edges[bank][bank + BANKS * i]);
+          if (first_offset < 0) first_offset = offset;
+          if (offset != first_offset)
+            fail($sformatf("bank %0d: held beat %0d of producer %0d took its slot %0d edges after its transfer, the first took %0d",
+                           bank, i, bank, offset, first_offset));
+        end
+        note($sformatf("bank %0d: each of producer %0d's 8 beats took one read slot, %0d edges after its transfer", bank, bank, first_offset));
+      end
+
+      // Four producers keep a write waiting, so every fourth slot is a
+      // write and the three between are reads
+      watch_start();
+      foreach (producers[p]) begin
+        done_before[p] = producers[p].rows_done;
+        plans[p] = make_plan(p, LENGTHS_ONE);
+        producers[p].plans.push_back(plans[p]);
+      end
+      wait_rows('1, done_before, 3000, bank);
+      wait_edges(60);
+      stream_holes(holes);
+      if (holes.size() != TILES) fail($sformatf("bank %0d: %0d read slots went to the %0d held beats of four producers", bank, holes.size(), TILES));
+      steady = 0;
+      for (int i = BANKS; i + BANKS < holes.size(); i++) begin
+        gap = int'(holes[i] - holes[i - 1]);
+        steady++;
+        if (gap != BANKS) fail($sformatf("bank %0d: %0d reads between writes %0d and %0d with every queue full, expected 3", bank, gap - 1, i - 1, i));
+      end
+      note($sformatf("bank %0d: four producers, %0d writes, %0d of them three reads after the write before", bank, holes.size(), steady));
+      stream_watch = 0;
+      beat_watch = 0;
+      streaming = 0;
+      for (int p = 1; p < PORTS; p++) while (fetch[p].outstanding() > 0) @(posedge clk);
+
+      // The rows read back whole
+      foreach (plans[p]) begin
+        acquire_until_hit(0, plans[p].tag, item);
+        for (int t = 0; t < TILES; t++) last = fetch[0].send(OP_READ, 0, item.answer_slot, t, PURPOSE_TEST);
+        last = fetch[0].send(OP_RELEASE, 0, item.answer_slot, 0, PURPOSE_TEST);
+        wait_item(last);
+      end
+      report_traffic($sformatf("writes held behind reads of bank %0d", bank));
+    end
+    for (int p = 1; p < PORTS; p++) request(p, OP_RELEASE, 0, slot, 0, item);
+    check_status("end of write wait");
+  endtask
+
   // Requests with fixed answers
   task automatic test_requests();
     rrc_plan plan[PORTS];
@@ -1403,6 +1576,7 @@
     rrc_item last;
     rrc_plan early[2];
     int kept_slot;
+    longint clear_start;
     power_up();
 
     // The ring's first two rows, the second held by port 0 alone, so that
@@ -1414,6 +1588,7 @@
     acquire_until_hit(0, early[1].tag, item);
     kept_slot = item.answer_slot;
     note($sformatf("row 0x%04h held by port 0 in slot %0d at the start of the ring", early[1].tag, kept_slot));
+    reg_expect(ADDR_STATUS, 32'h0, 32'h18, "STATUS before any producer waited");
     first_tag = board.next_tag;
     foreach (fetch[p]) begin
       fetch[p].max_held = 200;
@@ -1441,7 +1616,19 @@
     held = 0;
     foreach (fetch[p]) held += fetch[p].held.size();
     report_traffic($sformatf("ring full, %0d references held", held));
-    reg_expect(ADDR_STATUS, 32'h8, 32'hffff_fff8, "STATUS with the ring full");
+    reg_expect(ADDR_STATUS, 32'h18, 32'hffff_fff8, "STATUS with the ring full");
+    model.ring_full_must = 1;
+
+    // Clear RING_FULL while every producer still waits, so that a wait
+    // falls in the cycle of the clear
+    reg_write(ADDR_STATUS, 32'h10);
+    clear_start = apb_setup_edge;
+    reg_expect(ADDR_STATUS, 32'h18, 32'h18, "STATUS after clearing RING_FULL during the wait");
+    foreach (producers[p]) begin
+      if (!producers[p].valid || producers[p].offered_since < 0 || producers[p].offered_since > clear_start)
+        fail($sformatf("producer %0d did not wait through the clear of RING_FULL", p));
+    end
+    note("RING_FULL set while the producers wait, and kept through a clear during the wait");
 
     // The held row is still whole
     for (int t = 0; t < TILES; t++) last = fetch[0].send(OP_READ, 0, kept_slot, t, PURPOSE_TEST);
@@ -1459,7 +1646,7 @@
       if (p != 2 && fetch[p].segments - earlier[p] < 375) fail($sformatf("port %0d stopped streaming while rsp2 was held", p));
     end
     if (fetch[2].segments != earlier[2]) fail("rsp2 handed out answers while not ready");
-    reg_expect(ADDR_STATUS, 32'h8, 32'hffff_fff8, "STATUS with rsp2 held");
+    reg_expect(ADDR_STATUS, 32'h18, 32'hffff_fff8, "STATUS with rsp2 held");
     fetch[2].ready_low = 0;
 
     // Release everything and let the ring wrap
@@ -1480,6 +1667,18 @@
     drain();
     final_polls();
 
+    // RING_FULL outlives the wait and clears only on a one in bit 4
+    reg_expect(ADDR_STATUS, 32'h10, 32'h18, "STATUS once no producer waits");
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h10, 32'h18, "STATUS after writing 0");
+    reg_write(ADDR_STATUS, 32'hffff_ffef);
+    model.clear_status(3'b111);
+    reg_expect(ADDR_STATUS, 32'h10, 32'hffff_fff8, "STATUS after writing ones to every bit but RING_FULL");
+    reg_write(ADDR_STATUS, 32'h10);
+    model.ring_full_must = 0;
+    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after writing one to RING_FULL");
+    note("RING_FULL kept after the wait and through writes of 0, cleared by a write of one");
+
     // The first rows have left the ring
     for (int k = 0; k < 8; k++) request(k % PORTS, OP_ACQUIRE, first_tag + k, 0, 0, item);
     check_status("end of ring full");
@@ -2031,7 +2230,7 @@
     foreach (fetch[p]) fetch[p].read_percent = 50;
     start_traffic(LENGTHS_MIXED);
     for (int k = 0; k < 6; k++) begin
-      reg_expect(ADDR_STATUS, 32'h0, 32'hffff_fff3, "STATUS under traffic");
+      reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffe3, "STATUS under traffic");
       reg_write(ADDR_CONTROL, 32'(k % 4) << 2);
       reg_expect(ADDR_CONTROL, 32'(k % 4) << 2, 32'hffff_ffff, "CONTROL under traffic");
       reg_expect(ADDR_SCRATCH, 32'h1357_9bdf, 32'hffff_ffff, "SCRATCH under traffic");
@@ -2270,7 +2469,7 @@
     if (write_beats + read_segments - beats_before < 100) fail("core traffic stalled during the APB reset");
     reg_expect(ADDR_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH after the APB reset");
     reg_expect(ADDR_CONTROL, 32'h4, 32'hffff_ffff, "CONTROL kept through the APB reset");
-    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_fff3, "STATUS after the APB reset");
+    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffe3, "STATUS after the APB reset");
     note("APB reset during a STATUS read checked");
 
     // Reset during a SCRATCH write
@@ -2864,6 +3063,8 @@
     window_idle = 0;
     stall_limit = 4000;
     streaming = 0;
+    stream_watch = 0;
+    beat_watch = 0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2882,6 +3083,7 @@
       "workload": test_workload(0);
       "mixed": test_workload(1);
       "contended": test_workload(0, 1);
+      "write_wait": test_write_wait();
       "conflict": test_conflict();
       "requests": test_requests();
       "ring_full": test_ring_full();
--- a/tests/rrc_bank_tb.sv
+++ b/tests/rrc_bank_tb.sv
@@ -145,6 +145,8 @@
   bit                        model_inject_level = 1'b0;
   bit                        model_inject_double = 1'b0;
   bit                        model_inject_used = 1'b0;
+  bit                        model_write_held = 1'b0;
+  bit                        model_write_due = 1'b0;
   beat_t                     model_queue [4][$];
   logic [SEG_BITS-1:0]       mem_data [ENTRIES];
   int                        mem_error [ENTRIES];
@@ -164,6 +166,7 @@
     bit       hold_now;
     bit [3:0] grant;
     bit       write_now;
+    bit       write_held;
     bit       load_open;
     bit       armed;
     int       queue;
@@ -180,6 +183,7 @@
     // Arbitrate: read first, then the write register, which refills from
     // the filled queues in round robin
     write_now = model_write_valid && !model_read_valid;
+    write_held = model_write_valid && model_read_valid;
     load_open = !model_write_valid || write_now;
     grant = '0;
     queue = 0;
@@ -225,6 +229,8 @@
       model_rdata_known = 1'b0;
       model_last_queue = 3;
       model_write_valid = 1'b0;
+      model_write_held = 1'b0;
+      model_write_due = 1'b0;
       model_inject_level = 1'b0;
       model_inject_used = 1'b0;
       for (int index = 0; index < 4; index++) begin
@@ -239,6 +245,10 @@
       model_alive = !hold_now;
       model_taken = write_now && armed && !hold_now;
 
+      // write_due for one cycle after the first cycle of a hold by reads
+      model_write_due = write_held && !model_write_held;
+      model_write_held = write_held;
+
       // Output register
       model_rdata_valid = model_fetch_valid && !hold_now;
       model_corrected = model_rdata_valid && model_fetch_error == ERROR_SINGLE;
@@ -306,12 +316,13 @@
   logic [1:0]          previous_rdata_port;
   logic [SEG_BITS-1:0] expected_data [$];
   int                  taken_seen = 0;
+  int                  credit_cycles [$];
 
   // Compare every output after each rising edge
   always @(negedge clk) begin
     if (checking) begin
       if (scan_out !== 4'b0000) fail("scan_out is not 0");
-      if (write_due !== 1'b0) fail("write_due is not 0");
+      if (write_due !== model_write_due) fail($sformatf("write_due is %b, expected %b", write_due, model_write_due));
       if (alive !== model_alive) fail($sformatf("alive is %b, expected %b", alive, model_alive));
       if (wr_credit !== model_credit) fail($sformatf("wr_credit is %b, expected %b", wr_credit, model_credit));
       if (inject_taken !== model_taken) fail($sformatf("inject_taken is %b, expected %b", inject_taken, model_taken));
@@ -773,6 +784,149 @@
     if (taken_seen != taken_before) fail("withdrawn injection was used");
   endtask
 
+
+  // Reads of written addresses in every cycle, but for the slot that the
+  // directory leaves empty. The directory uses write_due in the cycle that
+  // it arrives and registers its read command, so the slot that reaches
+  // the bank empty is the one driven a cycle after write_due was seen.
+  bit due_seen = 1'b0;
+
+  task automatic directory_read(input int addrs [$], input logic [SEG_BITS-1:0] last_sent [ENTRIES]);
+    int addr;
+    bit skip;
+    skip = due_seen;
+    due_seen = write_due;
+    if (!skip) begin
+      addr = addrs[$urandom_range(addrs.size() - 1)];
+      send_read(addr, 1'b1, last_sent[addr]);
+    end
+  endtask
+
+  // Wait for a queue's credit while the reads go on, and return the cycle
+  task automatic credit_under_reads(input int queue, input int addrs [$], input logic [SEG_BITS-1:0] last_sent [ENTRIES],
+                                    input bit reading, output int credit_cycle);
+    int waited;
+    waited = 0;
+    while (!wr_credit[queue]) begin
+      idle_inputs();
+      if (reading) directory_read(addrs, last_sent);
+      tick();
+      waited++;
+      if (waited > 40) fail($sformatf("queue %0d got no credit in 40 cycles", queue));
+    end
+    credit_cycle = cycle;
+  endtask
+
+  // A write held back by reads goes in the cycle after its third waiting
+  // cycle, and reads keep their order and data
+  task automatic test_due();
+    logic [SEG_BITS-1:0] last_sent [ENTRIES];
+    int                  addrs [$];
+    int                  sent_cycle;
+    int                  credit_cycle;
+    int                  free_delay;
+    int                  delay;
+    int                  first;
+    int                  reads_before;
+    int                  pending [4][$];
+
+    // Addresses to read
+    $display("rrc_bank_tb: due: writing the addresses to read");
+    for (int addr = 0; addr < 32; addr++) begin
+      while (outstanding[addr % 4] >= WQ_DEPTH) begin
+        idle_inputs();
+        tick();
+      end
+      idle_inputs();
+      last_sent[addr] = random_segment();
+      send_beat(addr % 4, addr, last_sent[addr]);
+      addrs.push_back(addr);
+      tick();
+    end
+    wait_drained(100);
+
+    // Beat to credit with no reads
+    free_delay = -1;
+    for (int queue = 0; queue < 4; queue++) begin
+      idle_inputs();
+      last_sent[100 + queue] = random_segment();
+      send_beat(queue, 100 + queue, last_sent[100 + queue]);
+      sent_cycle = cycle;
+      tick();
+      credit_under_reads(queue, addrs, last_sent, 1'b0, credit_cycle);
+      if (free_delay < 0) free_delay = credit_cycle - sent_cycle;
+      if (credit_cycle - sent_cycle != free_delay) fail($sformatf("queue %0d: free write took %0d cycles, queue 0 took %0d", queue, credit_cycle - sent_cycle, free_delay));
+    end
+    wait_drained(100);
+    $display("rrc_bank_tb: due: a beat on an idle bank is credited %0d cycles after it is driven", free_delay);
+
+    // The same beat behind reads waits exactly three cycles more
+    for (int queue = 0; queue < 4; queue++) begin
+      for (int lead = 0; lead < 4; lead++) begin
+        due_seen = 1'b0;
+        repeat (lead + 3) begin
+          idle_inputs();
+          directory_read(addrs, last_sent);
+          tick();
+        end
+        idle_inputs();
+        directory_read(addrs, last_sent);
+        last_sent[104 + queue] = random_segment();
+        send_beat(queue, 104 + queue, last_sent[104 + queue]);
+        sent_cycle = cycle;
+        tick();
+        credit_under_reads(queue, addrs, last_sent, 1'b1, credit_cycle);
+        delay = credit_cycle - sent_cycle;
+        if (delay != free_delay + 3) fail($sformatf("queue %0d: write behind reads credited after %0d cycles, expected %0d", queue, delay, free_delay + 3));
+        repeat (4) begin
+          idle_inputs();
+          directory_read(addrs, last_sent);
+          tick();
+        end
+        wait_drained(100);
+      end
+    end
+    $display("rrc_bank_tb: due: each beat behind reads credited %0d cycles after it is driven", free_delay + 3);
+
+    // With every queue full, every fourth cycle writes and the three
+    // between read
+    first = credit_order.size();
+    reads_before = reads_done;
+    for (int queue = 0; queue < 4; queue++) begin
+      for (int index = 0; index < 6; index++) pending[queue].push_back(200 + 8 * index + 2 * queue);
+    end
+    due_seen = 1'b0;
+    sent_cycle = cycle;
+    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0 || outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] != 0) begin
+      idle_inputs();
+      directory_read(addrs, last_sent);
+      for (int queue = 0; queue < 4; queue++) begin
+        if (pending[queue].size() > 0 && outstanding[queue] < WQ_DEPTH) begin
+          int addr;
+          addr = pending[queue].pop_front();
+          last_sent[addr] = random_segment();
+          send_beat(queue, addr, last_sent[addr]);
+        end
+      end
+      tick();
+      if (wr_credit != '0) credit_cycles.push_back(cycle);
+      if (cycle - sent_cycle > 400) fail("queued beats were not written behind reads");
+    end
+    for (int index = first + 4; index + 4 < credit_order.size(); index++) begin
+      if (credit_cycles[index - first] - credit_cycles[index - first - 1] != 4) begin
+        fail($sformatf("writes %0d and %0d with every queue full were %0d cycles apart, expected 4", index - first - 1, index - first,
+                       credit_cycles[index - first] - credit_cycles[index - first - 1]));
+      end
+    end
+    credit_cycles.delete();
+    idle_inputs();
+    wait_drained(100);
+    $display("rrc_bank_tb: due: 24 writes behind reads, one every 4 cycles, with %0d reads", reads_done - reads_before);
+    addrs.delete();
+    for (int index = 0; index < 24; index++) addrs.push_back(200 + 8 * (index / 4) + 2 * (index % 4));
+    read_back(addrs, last_sent, 0);
+  endtask
+
   // Directed reset checks
   task automatic test_reset();
     int edges;
@@ -866,7 +1020,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     $display("rrc_bank_tb: test %s, WQ_DEPTH %0d, period %0.3f ns", test_name, WQ_DEPTH, period_ns);
-    if (!(test_name inside {"basic", "random", "ecc", "reset", "all"})) begin
+    if (!(test_name inside {"basic", "random", "ecc", "reset", "due", "all"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     power_up();
@@ -883,6 +1037,9 @@
     if (test_name == "reset" || test_name == "all") begin
       test_reset();
     end
+    if (test_name == "due" || test_name == "all") begin
+      test_due();
+    end
 
     idle_inputs();
     repeat (8) begin
